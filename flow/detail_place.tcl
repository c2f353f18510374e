source flow/load.tcl

load_stage $build_dir/stitched.odb $repair_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_electrical

# The nets between the ports and their buffers are kept, so that no later
# repair takes a port buffer out and leaves a port on logic.
if {$keep_port_buffers} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    $net setDoNotTouch 1
  }
}
if {[llength $place_padding]} {
  set_placement_padding -masters [lindex $place_padding 0] -right [lindex $place_padding 1]
}
detailed_placement

# setup repair on ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_supplies
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
