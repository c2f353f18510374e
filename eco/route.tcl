source flow/load.tcl

set ::clock_tree_built 1
load_stage $build_dir/rev2/pins.odb constraints/mdm_slice_rev2.func.sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set out_dir $build_dir/rev2
file mkdir $out_dir/route

# the moved pins' nets lose their old wires and are routed again
global_route -start_incremental
set rerouted {}
foreach bterm [$block getBTerms] {
  if {![string match tx_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/route/congestion.rpt

detailed_route -output_drc $out_dir/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set antenna_violations [check_antennas -report_file $out_dir/route/antenna.rpt]
if {$antenna_violations} {
  fail "$antenna_violations nets break antenna rules"
}

set violations 0
if {[file exists $out_dir/route/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $out_dir/route/drc.rpt]]
}
puts "router violations $violations"

check_placement
check_supplies
write_db $out_dir/routed.odb
write_def $out_dir/routed.def
write_verilog $out_dir/route/$design_top.v
