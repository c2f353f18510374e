source flow/load.tcl

read_libraries
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set out_dir $build_dir/rev2
file mkdir $out_dir

proc pin_box {bterm} {
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

# the tx symbol bus in its rev 1 order, from the north end of the west edge
set tx_pins {}
foreach bterm [$block getBTerms] {
  if {[string match tx_* [$bterm getName]]} {
    set box [pin_box $bterm]
    lappend tx_pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set tx_pins [lmap pin [lsort -integer -decreasing -index 1 $tx_pins] { lindex $pin 0 }]
if {[llength $tx_pins] != 81} {
  fail "[llength $tx_pins] tx pins found, 81 expected"
}

# the shape of the scan pins on this edge, two tracks apart
set scan_box [pin_box [$block findBTerm scan_en]]
set pin_width [ord::dbu_to_microns [$scan_box getDX]]
set pin_height [ord::dbu_to_microns [$scan_box getDY]]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridPatternX 0] origin count step
set pitch [expr {2 * $step}]

# the row starts below the westmost port buffer of the bus, so that each
# wire drops straight to the edge, and stays in the west half
set core [$block getCoreArea]
set die [$block getDieArea]
set start [$core xMax]
foreach name $tx_pins {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set start [expr {min($start, [lindex [[$iterm getInst] getLocation] 0])}]
  }
}
set start [expr {max($start, [$core xMin])}]
set start [expr {$origin + $step * (($start - $origin + $step - 1) / $step)}]
set end [expr {$start + $pitch * ([llength $tx_pins] - 1)}]
if {$end > ([$die xMin] + [$die xMax]) / 2} {
  fail "the tx row would end at [ord::dbu_to_microns $end] um, past the middle of the south edge"
}

set x $start
foreach name $tx_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_height] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns [$die yMin]] + $pin_height / 2}]]
  incr x $pitch
}
puts "tx pins from [ord::dbu_to_microns $start] to [ord::dbu_to_microns $end] um on the south edge"

write_db $out_dir/pins.odb
