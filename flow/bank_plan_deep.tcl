# two rows of facing pairs: realign groups 0 and 1 in the north row, group 3,
# group 2 and the tx buffer in the south row, each listed from the east edge

set bank_pairs {
  north {group0 group1}
  south {group3 group2 tx}
}

# A pair's west bank holds half 0 and is mirrored, so that both pin edges face
# the channel. The south row is also mirrored about x, which brings read data
# up toward the llr and tx pins and write data down toward the encoder pins.
set bank_orientations {
  north {MY R0}
  south {R180 MX}
}

proc macro_row_step {} {
  global macro_halo macro_gap
  lassign [macro_size] width height
  grid_ceil [expr {$height + 2 * $macro_halo + $macro_gap}]
}

proc macro_column_height {} {
  global macro_halo
  lassign [macro_size] width height
  expr {[grid_ceil [expr {$height + $macro_halo}]] + [macro_row_step] + [grid_ceil $macro_halo]}
}

# Pins of a bank mirrored about x land half a grid step off the M4 tracks of
# an unmirrored one, so the south row sits 1.08 um above the 2.16 um grid.
proc macro_row_spans {} {
  global macro_halo macro_grid
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  set north [snap [expr {$y1 - $height - $macro_halo}] $macro_grid $y0]
  set south [expr {$y0 + $macro_grid / 2}]
  while {$south < $y0 + $macro_halo - 1e-6} {
    set south [expr {$south + $macro_grid}]
  }
  if {$north - $south < [macro_row_step] - 1e-6} {
    fail "the core is too low for two rows of banks"
  }
  dict create north [list $north [expr {$north + $height}]] south [list $south [expr {$south + $height}]]
}

# left edges of the west and east bank of each pair, by pair name
proc macro_pair_columns {} {
  global bank_pairs macro_halo channel_width gather_strip
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  set columns {}
  foreach {row pairs} $bank_pairs {
    set east [expr {$x1 - $gather_strip - $macro_halo}]
    foreach pair $pairs {
      set east_bank [snap [expr {$east - $width}] 0.054 $x0]
      set west_bank [snap [expr {$east_bank - $channel_width - $width}] 0.054 $x0]
      dict set columns $pair [list $west_bank $east_bank]
      set east [expr {$west_bank - 2 * $macro_halo}]
    }
    if {[lindex [dict get $columns [lindex $pairs end]] 0] < $x0 + $macro_halo} {
      fail "the core is too narrow for the $row row"
    }
  }
  return $columns
}

proc macro_plan_boxes {} {
  global bank_pairs
  lassign [macro_size] width height
  set spans [macro_row_spans]
  set columns [macro_pair_columns]
  set boxes {}
  foreach {row pairs} $bank_pairs {
    lassign [dict get $spans $row] bottom top
    foreach pair $pairs {
      foreach left [dict get $columns $pair] {
        lappend boxes [list $left $bottom [expr {$left + $width}] $top]
      }
    }
  }
  return $boxes
}

# the mouths of a pair's channel, below and above it, where a row fits
proc macro_mouths {} {
  global bank_pairs macro_halo mouth_depth
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  set spans [macro_row_spans]
  set columns [macro_pair_columns]
  set mouths {}
  foreach {row pairs} $bank_pairs {
    lassign [dict get $spans $row] bottom top
    foreach pair $pairs {
      lassign [dict get $columns $pair] west east
      set left [expr {$west + $width + $macro_halo}]
      set right [expr {$east - $macro_halo}]
      if {$bottom - $macro_halo - $y0 >= 0.27} {
        lappend mouths [list $left [expr {max($y0, $bottom - $macro_halo - $mouth_depth)}] $right [expr {$bottom - $macro_halo}]]
      }
      if {$y1 - $top - $macro_halo >= 0.27} {
        lappend mouths [list $left [expr {$top + $macro_halo}] $right [expr {min($y1, $top + $macro_halo + $mouth_depth)}]]
      }
    }
  }
  return $mouths
}

proc macro_keep_outs {} {
  global macro_halo
  set keep_out {}
  foreach box [macro_plan_boxes] {
    lassign $box bx0 by0 bx1 by1
    lappend keep_out [list [expr {$bx0 - $macro_halo}] [expr {$by0 - $macro_halo}] [expr {$bx1 + $macro_halo}] [expr {$by1 + $macro_halo}]]
  }
  concat $keep_out [macro_mouths]
}

proc place_banks {block} {
  global macro_master macro_halo bank_pairs bank_orientations

  # banks by name: realign group j half h, tx half h
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_realign\.g_group\[(\d)\]\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> group half]} {
      dict set pairs group$group $half $inst
    } elseif {[regexp {^u_tx_buffer\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> half]} {
      dict set pairs tx $half $inst
    } else {
      fail "macro $name belongs to no pair"
    }
  }
  foreach {row names} $bank_pairs {
    foreach pair $names {
      if {![dict exists $pairs $pair] || [lsort [dict keys [dict get $pairs $pair]]] ne {0 1}} {
        fail "pair $pair does not hold halves 0 and 1"
      }
    }
  }
  if {[dict size $pairs] != [llength [concat {*}[dict values $bank_pairs]]]} {
    fail "banks outside the planned pairs"
  }

  set spans [macro_row_spans]
  set columns [macro_pair_columns]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach {row names} $bank_pairs {
    set bottom [lindex [dict get $spans $row] 0]
    foreach pair $names {
      foreach half {0 1} {
        set inst [dict get $pairs $pair $half]
        place_macro -macro_name [$inst getName] -location [list [lindex [dict get $columns $pair] $half] $bottom] \
          -orientation [lindex [dict get $bank_orientations $row] $half]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
      }
    }
  }

  # soft blockages over the channel mouths keep the openings free for wires
  foreach mouth [macro_mouths] {
    create_blockage -soft -region $mouth
  }

  place_gathers $block
}

# Each slot's llr_data registers are fenced in at the east edge beside their
# 64 pins. Left free, the placer pulls them toward the banks, whose 128 read
# bits outnumber the 64 pins, 40 to 70 um from the pins of slots 1 and 2. A
# column of gather_edge along the core edge stays open for the port buffers.
proc place_gathers {block} {
  global gather_strip gather_margin gather_edge
  lassign [core_box] x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set core_y0 [expr {round($y0 * $dbu)}]
  for {set slot 0} {$slot < 4} {incr slot} {
    set low {}
    set high {}
    for {set bit [expr {64 * $slot}]} {$bit < 64 * $slot + 64} {incr bit} {
      set bterm [$block findBTerm "llr_data\[$bit\]"]
      if {$bterm eq "NULL"} {
        fail "no port llr_data\[$bit\]"
      }
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
    set bottom [expr {$core_y0 + $row * int(floor(($low - round($gather_margin * $dbu) - $core_y0) / double($row)))}]
    set top [expr {$core_y0 + $row * int(ceil(($high + round($gather_margin * $dbu) - $core_y0) / double($row)))}]
    set region [odb::dbRegion_create $block gather$slot]
    $region setRegionType EXCLUSIVE
    set left [expr {$x0 + 0.054 * ceil(($x1 - $gather_strip - $x0) / 0.054 - 1e-6)}]
    set right [expr {$x0 + 0.054 * floor(($x1 - $gather_edge - $x0) / 0.054 + 1e-6)}]
    odb::dbBox_create $region [expr {round($left * $dbu)}] $bottom [expr {round($right * $dbu)}] $top
    set group [odb::dbGroup_create $region gather$slot]
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^u_realign\.llr_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit / 64 == $slot} {
        $group addInst $inst
        incr count
      }
    }
    if {$count != 64} {
      fail "gather $slot holds $count registers, 64 expected"
    }
  }
}
