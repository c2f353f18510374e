# macro column along the east edge: realign groups 0..3 from north to south,
# then the tx row in the south-east corner, each a row of two facing pairs

# rows and the macro pins' M4 tracks repeat every 2.16 um
set macro_grid 2.16

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}

proc snap {value pitch origin} {
  expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}
}

proc grid_ceil {value} {
  global macro_grid
  expr {$macro_grid * ceil($value / $macro_grid - 1e-6)}
}

proc macro_size {} {
  global macro_master
  set master [[ord::get_db] findMaster $macro_master]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# least distance between row bottoms, and the least core height for five rows
proc macro_row_step {} {
  global macro_halo macro_gap
  lassign [macro_size] width height
  grid_ceil [expr {$height + 2 * $macro_halo + $macro_gap}]
}

proc macro_column_height {} {
  global macro_halo
  lassign [macro_size] width height
  expr {[grid_ceil [expr {$height + $macro_halo}]] + 4 * [macro_row_step] + [grid_ceil $macro_halo]}
}

# {row {bottom top} ...} in um, rows named group0..group3 and tx
proc macro_row_spans {} {
  global macro_halo macro_grid
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  set top [expr {$y1 - [grid_ceil [expr {$height + $macro_halo}]]}]
  set bottom [expr {$y0 + [grid_ceil $macro_halo]}]
  if {$top - $bottom < 4 * [macro_row_step] - 1e-6} {
    fail "the core is too low for the macro column"
  }
  set spans {}
  foreach row {group0 group1 group2 group3 tx} index {0 1 2 3 4} {
    set row_bottom [snap [expr {$top - $index * ($top - $bottom) / 4.0}] $macro_grid $y0]
    dict set spans $row [list $row_bottom [expr {$row_bottom + $height}]]
  }
  return $spans
}

# left edges of the four banks of a row, west to east, in um
proc macro_row_columns {} {
  global macro_halo channel_width gather_strip
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size] width height
  set east [expr {$x1 - $gather_strip - $macro_halo}]
  set bank3 [snap [expr {$east - $width}] 0.054 $x0]
  set bank2 [snap [expr {$bank3 - $channel_width - $width}] 0.054 $x0]
  set bank1 [snap [expr {$bank2 - 2 * $macro_halo - $width}] 0.054 $x0]
  set bank0 [snap [expr {$bank1 - $channel_width - $width}] 0.054 $x0]
  list $bank0 $bank1 $bank2 $bank3
}

# the planned banks as {x0 y0 x1 y1} in um
proc macro_plan_boxes {} {
  lassign [macro_size] width height
  set boxes {}
  foreach {row span} [macro_row_spans] {
    foreach left [macro_row_columns] {
      lappend boxes [list $left [lindex $span 0] [expr {$left + $width}] [lindex $span 1]]
    }
  }
  return $boxes
}

# the planned banks with their halos, and the channel mouths, where no spare goes
proc macro_keep_outs {} {
  global macro_halo mouth_depth
  lassign [macro_size] width height
  set columns [macro_row_columns]
  set keep_out {}
  foreach {row span} [macro_row_spans] {
    lassign $span bottom top
    foreach left $columns {
      lappend keep_out [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
        [expr {$left + $width + $macro_halo}] [expr {$top + $macro_halo}]]
    }
    foreach west {0 2} {
      set left [expr {[lindex $columns $west] + $width + $macro_halo}]
      set right [expr {[lindex $columns [expr {$west + 1}]] - $macro_halo}]
      lappend keep_out [list $left [expr {$bottom - $macro_halo - $mouth_depth}] $right [expr {$bottom - $macro_halo}]]
      lappend keep_out [list $left [expr {$top + $macro_halo}] $right [expr {$top + $macro_halo + $mouth_depth}]]
    }
  }
  return $keep_out
}

# each realign group and the tx buffer in a row of two facing pairs
proc place_banks {block} {
  global macro_master macro_halo mouth_depth
  # banks by name: realign group j bank k, tx bank k, where k = 2 * half + parity
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_realign\.g_group\[(\d)\]\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> group bank]} {
      dict set rows group$group $bank $inst
    } elseif {[regexp {^u_tx_buffer\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> bank]} {
      dict set rows tx $bank $inst
    } else {
      fail "macro $name belongs to no row"
    }
  }
  foreach row {group0 group1 group2 group3 tx} {
    if {![dict exists $rows $row] || [dict size [dict get $rows $row]] != 4} {
      fail "row $row does not hold four banks"
    }
  }

  # each half is a facing pair: the west bank mirrored so both pin edges face the channel
  set spans [macro_row_spans]
  set columns [macro_row_columns]
  set halo [ord::microns_to_dbu $macro_halo]
  dict for {row banks} $rows {
    set bottom [lindex [dict get $spans $row] 0]
    dict for {bank inst} $banks {
      set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
      place_macro -macro_name [$inst getName] -location [list [lindex $columns $bank] $bottom] -orientation $orientation
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }

  # soft blockages over the channel mouths keep the openings free for wires
  set master [[ord::get_db] findMaster $macro_master]
  set width [ord::dbu_to_microns [$master getWidth]]
  lassign [core_box] x0 y0 x1 y1
  dict for {row span} $spans {
    lassign $span bottom top
    foreach west {0 2} {
      set left [expr {[lindex $columns $west] + $width + $macro_halo}]
      set right [expr {[lindex $columns [expr {$west + 1}]] - $macro_halo}]
      create_blockage -soft -region [list $left [expr {max($y0, $bottom - $macro_halo - $mouth_depth)}] $right [expr {$bottom - $macro_halo}]]
      create_blockage -soft -region [list $left [expr {$top + $macro_halo}] $right [expr {min($y1, $top + $macro_halo + $mouth_depth)}]]
    }
  }
}

# centres of the channels that the spare grid can miss, in um: between two
# banks of a row and east of a row's last bank, one for each spare_channel_length
# of the bank's height, between two rows of a column, and
# between a column's end and the core edge. boxes are the macros'
# {x0 y0 x1 y1}; a channel must hold a cluster of width by height beside the
# halos
proc channel_centres {boxes core width height} {
  global macro_halo spare_channel_length
  lassign $core core_x0 core_y0 core_x1 core_y1
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set east_edge $core_x1
    set south_edge {}
    set north_edge $core_y1
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {abs($oy0 - $y0) < 1e-3 && $ox0 > $x1 - 1e-3} {
        set east_edge [expr {min($east_edge, $ox0 - $macro_halo)}]
      }
      if {abs($ox0 - $x0) < 1e-3 && $oy1 < $y0 + 1e-3} {
        set south_edge [expr {$south_edge eq "" ? $oy1 + $macro_halo : max($south_edge, $oy1 + $macro_halo)}]
      }
      if {abs($ox0 - $x0) < 1e-3 && $oy0 > $y1 - 1e-3} {
        set north_edge [expr {min($north_edge, $oy0 - $macro_halo)}]
      }
    }
    if {$south_edge eq ""} {
      set south_edge $core_y0
    }
    set west [expr {$x1 + $macro_halo}]
    if {$east_edge - $west >= $width} {
      set parts [expr {max(1, int(ceil(($y1 - $y0) / $spare_channel_length - 1e-6)))}]
      for {set part 0} {$part < $parts} {incr part} {
        lappend centres [list [expr {($west + $east_edge) / 2}] [expr {$y0 + ($part + 0.5) * ($y1 - $y0) / $parts}]]
      }
    }
    set north [expr {$y0 - $macro_halo}]
    if {$north - $south_edge >= $height} {
      lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($south_edge + $north) / 2}]]
    }
    set south [expr {$y1 + $macro_halo}]
    if {$north_edge == $core_y1 && $north_edge - $south >= $height} {
      lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($south + $north_edge) / 2}]]
    }
  }
  return $centres
}

# a grade with another bank plan replaces the plan's procs
if {$bank_plan ne ""} {
  source $bank_plan
}
