source flow/load.tcl

set ::clock_tree_built 1
load_stage $build_dir/rev2/routed.odb constraints/mdm_slice_rev2.func.sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set out_dir $build_dir/rev3
file mkdir $out_dir/route

# objects by their names as the netlist writes them
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

proc find_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    if {![string match eco_* $name]} {
      fail "no net $name in the base"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

# spare pins leave their ties for the patch nets, and the changed sinks move
# onto the patch outputs; every net that gains or loses a pin is routed again
set connections [open $build_dir/rev3/patch/connections.tsv]
gets $connections
set touched [dict create]
set used [dict create]
global_route -start_incremental
while {[gets $connections line] >= 0} {
  lassign [split $line \t] name pin net_name
  if {![dict exists $instances $name]} {
    fail "no instance $name in the base"
  }
  set inst [dict get $instances $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $name"
  }
  if {[string match spare_* $name]} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
    dict set used $name 1
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] $net
}
close $connections

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $used] spares used, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/route/congestion.rpt

detailed_route -output_drc $out_dir/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# used spares and the ties they left stay kept from optimization
dict for {name value} $used {
  set inst [dict get $instances $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(hi|lo)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set antenna_violations [check_antennas -report_file $out_dir/route/antenna.rpt]
if {$antenna_violations} {
  fail "$antenna_violations nets break antenna rules"
}
set violations 0
if {[file exists $out_dir/route/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $out_dir/route/drc.rpt]]
}
puts "router violations $violations"
if {$violations} {
  fail "$violations router violations"
}

set report [open $out_dir/route/rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

check_placement
check_supplies
write_db $out_dir/routed.odb
write_def $out_dir/routed.def
write_verilog $out_dir/route/$design_top.v
