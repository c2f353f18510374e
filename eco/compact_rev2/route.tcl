source flow/load.tcl

set ::clock_tree_built 1
load_stage $build_dir/eco_global.odb $func_sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set out_dir $build_dir/route
file mkdir $out_dir

detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# nets that the base keeps from optimization are kept again
set block [ord::get_db_block]
set handle [open $build_dir/eco/kept_nets.txt]
while {[gets $handle name] >= 0} {
  [$block findNet $name] setDoNotTouch 1
}
close $handle

set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_violations} {
  fail "$antenna_violations nets break antenna rules"
}

# fill
filler_placement $filler_cells
global_connect
check_placement

set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $out_dir/drc.rpt]]
}
puts "router violations $violations"
if {$violations} {
  fail "$violations router violations"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
write_verilog $out_dir/$design_top.v
