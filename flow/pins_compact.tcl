# Pin sites of the compact outline, planned from its bank plan and data flow.
#
# Every pin keeps the derivative's edge, its order along that edge and its
# width, read from the derivative's pin plan (pin_reference). Along each edge
# the pins fall into blocks, and each block is centred on the part of the
# layout that it feeds or is fed by:
#   east   the encoder pins on the write data of the row that holds the
#          transmit pair; each llr slot on the read data of the row that holds
#          its realign pair, the two slots of a row llr_slot_pitch apart
#   west   the tx symbols on the read data of the transmit pair's row, where
#          the unpack reads; the samples on the middle of the band between
#          the rows, where the demapper's cells lie, but in the upper half of
#          the edge
#   north  the derivative's sites, moved with the west end of the north row,
#          so that the clock pin stays above that row's west bank
#   south  the scan pins at the derivative's distance from the east edge
# East and west blocks keep one free track between them where their centres
# would crowd them; north and south pins keep the derivative's spacing.
# Run by the pins stage, with the bank plan's procedures loaded.

proc pin_reference_sites {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read the pin reference $path"
  }
  set sites {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
            $line -> name layer x y width height]} {
      close $handle
      fail "cannot parse the pin reference line: $line"
    }
    lappend sites [list $name $layer $x $y $width $height]
  }
  close $handle
  return $sites
}

# edge of a reference site: M4 pins lie on the west or east edge, M5 pins on
# the south or north edge
proc pin_reference_edge {layer x y} {
  global pin_layer_horizontal pin_layer_vertical
  if {$layer eq $pin_layer_horizontal} {
    return [expr {$x < 1.0 ? "west" : "east"}]
  }
  if {$layer eq $pin_layer_vertical} {
    return [expr {$y < 1.0 ? "south" : "north"}]
  }
  fail "reference pin on $layer, neither $pin_layer_horizontal nor $pin_layer_vertical"
}

# the block a pin belongs to
proc pin_block {name} {
  set base [regsub {\[\d+\]$} $name {}]
  switch -- $base {
    enc_data - enc_valid - enc_ready { return enc }
    llr_valid - llr_start { return llr0 }
    llr_data {
      regexp {\[(\d+)\]} $name -> bit
      return llr[expr {$bit / 64}]
    }
    tx_data - tx_valid { return tx }
    rx_data - rx_valid - rx_frame { return rx }
    scan_en - scan_in - scan_out { return scan }
    default { return other }
  }
}

# y span of a bank pin group (rd_out, wd_in) in the row of a pair, in die
# coordinates, with the row's orientation
proc pair_pin_band {pair prefix} {
  global bank_pairs bank_orientations macro_master
  set spans [macro_row_spans]
  foreach {row pairs} $bank_pairs {
    if {$pair in $pairs} break
  }
  if {$pair ni $pairs} {
    fail "pair $pair is in no row of the bank plan"
  }
  lassign [dict get $spans $row] bottom top
  set master [[ord::get_db] findMaster $macro_master]
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {![string match "${prefix}\\\[*" [$mterm getName]]} continue
    set box [$mterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low eq ""} {
    fail "$macro_master has no $prefix pins"
  }
  # a row mirrored about x turns the bank's pins upside down
  set orientation [lindex [dict get $bank_orientations $row] 0]
  if {$orientation in {MX R180}} {
    list [expr {$top - $high}] [expr {$top - $low}]
  } else {
    list [expr {$bottom + $low}] [expr {$bottom + $high}]
  }
}

proc row_of_pair {pair} {
  global bank_pairs
  foreach {row pairs} $bank_pairs {
    if {$pair in $pairs} { return $row }
  }
  fail "pair $pair is in no row of the bank plan"
}

# track origin and pitch of a routing layer along the edge's direction
proc pin_tracks {layer_name axis} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no tracks on $layer_name"
  }
  set pattern [expr {$axis eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]
}

# places an edge's blocks in their reference order, each as near its centre as
# the tracks, the edge's span and the blocks before it allow, gap tracks apart
proc place_edge_blocks {edge blocks centres low high {gap 1}} {
  global pin_layer_horizontal pin_layer_vertical
  set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  lassign [pin_tracks $layer [expr {$edge in {west east} ? "y" : "x"}]] origin step
  set first_track [expr {int(ceil(($low - $origin) / $step - 1e-6))}]
  set last_track [expr {int(floor(($high - $origin) / $step + 1e-6))}]
  set next $first_track
  set placed {}
  foreach block $blocks centre $centres {
    set count [llength $block]
    set start [expr {int(round(($centre - $origin) / $step - ($count - 1) / 2.0))}]
    if {$start < $next} {
      set start $next
    }
    lappend placed [list $block $start]
    set next [expr {$start + $count + $gap}]
  }
  if {$next - $gap > $last_track + 1} {
    # the last block overran the edge: push the blocks back from the far end
    set limit [expr {$last_track + 1}]
    set moved {}
    foreach item [lreverse $placed] {
      lassign $item block start
      set count [llength $block]
      if {$start + $count > $limit} {
        set start [expr {$limit - $count}]
      }
      lappend moved [list $block $start]
      set limit [expr {$start - $gap}]
    }
    set placed [lreverse $moved]
    if {[lindex $placed 0 1] < $first_track} {
      fail "the $edge edge is too short for its pins"
    }
  }
  set sites {}
  foreach item $placed {
    lassign $item block start
    set track $start
    foreach site $block {
      lappend sites [list $site [expr {$origin + $step * $track}]]
      incr track
    }
  }
  return $sites
}

proc plan_compact_pins {} {
  global pin_reference llr_slot_pitch pin_reference_north_row bank_pairs macro_halo
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  lassign [core_box] x0 y0 x1 y1

  # the reference's pins, by edge in their order along it
  set reference [pin_reference_sites $pin_reference]
  set reference_width 0.0
  foreach site $reference {
    set reference_width [expr {max($reference_width, [lindex $site 2])}]
  }
  foreach edge {west east south north} {
    set on($edge) {}
  }
  foreach site $reference {
    lassign $site name layer x y
    lappend on([pin_reference_edge $layer $x $y]) $site
  }
  foreach edge {west east} {
    set on($edge) [lsort -real -index 3 $on($edge)]
  }
  foreach edge {south north} {
    set on($edge) [lsort -real -index 2 $on($edge)]
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  set planned [expr {[llength $on(west)] + [llength $on(east)] + [llength $on(south)] + [llength $on(north)]}]
  if {$planned != $ports} {
    fail "the pin reference holds $planned pins, the block $ports ports"
  }

  # consecutive runs of one block along an edge
  proc runs {sites} {
    set runs {}
    set names {}
    set current {}
    foreach site $sites {
      set block [pin_block [lindex $site 0]]
      if {$block ne $current} {
        if {$current ne ""} {
          lappend runs $current $names
        }
        set current $block
        set names {}
      }
      lappend names $site
    }
    if {$current ne ""} {
      lappend runs $current $names
    }
    return $runs
  }

  # east: the encoder on the transmit pair's write data, each llr slot on the
  # read data of its realign pair's row
  lassign [pair_pin_band tx wd_in] low high
  set centre(enc) [expr {($low + $high) / 2.0}]
  set slots_of_row [dict create]
  for {set slot 0} {$slot < 4} {incr slot} {
    dict lappend slots_of_row [row_of_pair group$slot] $slot
  }
  dict for {row slots} $slots_of_row {
    # the slots of one row, in their order along the edge (reference order)
    set order {}
    foreach {block names} [runs $on(east)] {
      if {[regexp {^llr(\d)$} $block -> slot] && $slot in $slots} {
        lappend order $slot
      }
    }
    lassign [pair_pin_band group[lindex $slots 0] rd_out] low high
    set middle [expr {($low + $high) / 2.0}]
    set count [llength $order]
    set index 0
    foreach slot $order {
      set centre(llr$slot) [expr {$middle + ($index - ($count - 1) / 2.0) * $llr_slot_pitch}]
      incr index
    }
  }

  # west: tx symbols on the transmit pair's read data, samples on the band
  # between the rows
  lassign [pair_pin_band tx rd_out] low high
  set centre(tx) [expr {($low + $high) / 2.0}]
  set spans [macro_row_spans]
  set bands {}
  foreach {row span} $spans {
    lappend bands $span
  }
  set bands [lsort -real -index 0 $bands]
  set centre(rx) [expr {([lindex $bands 0 1] + $macro_halo + [lindex $bands end 0] - $macro_halo) / 2.0}]
  # the samples keep to the upper half of the west edge, the tx symbols to the
  # lower, as in the derivative
  set rx_count 0
  foreach {block names} [runs $on(west)] {
    if {$block eq "rx"} {
      incr rx_count [llength $names]
    }
  }
  lassign [pin_tracks $::pin_layer_horizontal y] origin step
  set centre(rx) [expr {max($centre(rx), $die_height / 2.0 + ($rx_count + 1) * $step / 2.0)}]

  set sites {}
  foreach edge {west east} {
    set blocks {}
    set centres {}
    foreach {block names} [runs $on($edge)] {
      if {![info exists centre($block)]} {
        fail "no centre for the $block pins on the $edge edge"
      }
      lappend blocks $names
      lappend centres $centre($block)
    }
    lappend sites {*}[place_edge_blocks $edge $blocks $centres $y0 $y1]
  }

  # north: the derivative's sites moved with the west end of the north row
  set columns [macro_pair_columns]
  set north_west [lindex [dict get $columns [lindex [dict get $bank_pairs north] end]] 0]
  set shift [expr {$north_west - $pin_reference_north_row}]
  # each pin its own block, so that runs of pins stay on consecutive tracks
  set north_sites {}
  foreach site $on(north) {
    lappend north_sites [list $site [expr {[lindex $site 2] + $shift}]]
  }
  lappend sites {*}[place_edge_blocks north [lmap item $north_sites { list [lindex $item 0] }] \
    [lmap item $north_sites { lindex $item 1 }] $x0 $x1 0]

  # south: the scan pins at the derivative's distance from the east edge
  set south_sites {}
  foreach site $on(south) {
    lappend south_sites [list $site [expr {$die_width - ($reference_width + 0.042 - [lindex $site 2])}]]
  }
  lappend sites {*}[place_edge_blocks south [lmap item $south_sites { list [lindex $item 0] }] \
    [lmap item $south_sites { lindex $item 1 }] [expr {($x0 + $x1) / 2.0}] $x1 0]

  foreach item $sites {
    lassign $item site along
    lassign $site name layer x y width height
    set edge [pin_reference_edge $layer $x $y]
    switch -- $edge {
      west { set location [list [expr {$width / 2.0}] $along] }
      east { set location [list [expr {$die_width - $width / 2.0}] $along] }
      south { set location [list $along [expr {$height / 2.0}]] }
      north { set location [list $along [expr {$die_height - $height / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
  }
  puts "compact pin plan: [llength $sites] pins; centres enc [format %.2f $centre(enc)],\
    llr [format %.2f $centre(llr0)] [format %.2f $centre(llr1)] [format %.2f $centre(llr2)] [format %.2f $centre(llr3)],\
    tx [format %.2f $centre(tx)], rx [format %.2f $centre(rx)]; north moved [format %.3f $shift] um"
}

plan_compact_pins
