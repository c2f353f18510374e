source flow/load.tcl
source flow/port_reference.tcl

load_stage $build_dir/placed.odb $repair_sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set out_dir $build_dir/clock
file mkdir $out_dir

# SRAM clock pins are taken off the clock nets while the tree is built, because the
# builder would give them a macro tree of their own. They join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# clock wires on M5 and M6, at double spacing
set_wire_rc -clock -layer M5
create_ndr -name clock_double -spacing {M5 *2 M6 *2}

set leaf_options {}
if {[llength $clock_leaf_buffers]} {
  set leaf_options [list -sink_clustering_buffer $clock_leaf_buffers]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$leaf_options -apply_ndr full {*}[tool_options clock_tree_synthesis]

# tree walking
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc distance {iterm x y} {
  set box [$iterm getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# the nets of a tree that reach register clock pins
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[[$iterm getInst] findITerm GCLK] getNet]
        } elseif {[register_clock $iterm]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves $net }
    }
    set frontier $next
  }
  return $leaves
}

# each SRAM gets a buffer of its own, fed from the tree net that lies
# macro_clock_levels stages above the registers nearest its clock pin, so that
# it is clocked ahead of the registers that write it and meets its hold unpadded.
# A clock gate counts as a stage. The source never lies behind a gate below the
# SRAM's own clock net, because the SRAM clocks must not stop with their registers.
proc clock_input {driver} {
  set master [[[$driver getInst] getMaster] getName]
  if {[string match BUF* $master]} { return [[$driver getInst] findITerm A] }
  if {[string match ICG* $master]} { return [[$driver getInst] findITerm CLK] }
  return ""
}

proc upstream {net levels root} {
  set chain [list $net]
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input [clock_input $driver]
    if {$input eq ""} break
    set net [$input getNet]
    lappend chain $net
  }
  set index [expr {min($levels, [llength $chain] - 1)}]
  for {set step 0} {$step < [llength $chain] - 1} {incr step} {
    set driver [net_driver [lindex $chain $step]]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set index [expr {max($index, $step + 1)}]
    }
  }
  return [lindex $chain $index]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
set report [open $out_dir/macro_clocks.txt w]
set index 0
dict for {name root_name} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    foreach iterm [$leaf getITerms] {
      if {![register_clock $iterm]} continue
      set gap [distance $iterm $x $y]
      if {$nearest eq "" || $gap < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $gap
      }
    }
  }
  if {$nearest eq ""} {
    fail "no register tree below $root_name for $name"
  }
  set source [upstream $nearest $macro_clock_levels [$block findNet $root_name]]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outline [$inst getBBox]
  if {$x > ([$outline xMin] + [$outline xMax]) / 2} {
    $buffer setLocation [expr {[$outline xMax] + $halo}] $y
  } else {
    $buffer setLocation [expr {[$outline xMin] - $halo - [$buffer_master getWidth]}] $y
  }
  $buffer setPlacementStatus PLACED
  puts $report "$name [$source getName] [format %.1f [ord::dbu_to_microns $nearest_distance]]"
  incr index
}
close $report
global_connect
detailed_placement
tool_step balance_clock_tree

# every clock net, the SRAM nets included, at double spacing on M5 and M6
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
if {[read_constraints $repair_sdc]} {
  fail "constraints name objects that the design lacks"
}
estimate_parasitics -placement
report_clock_skew > $out_dir/skew_before_repair.txt

# setup and hold at both corners
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
guard_port_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $out_dir/skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns

check_supplies
write_db $build_dir/clocked.odb
write_def $build_dir/clocked.def
