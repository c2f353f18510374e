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

# the balancing round on the register tree alone, where the settings ask for
# it before the banks join (clock_balance)
if {$clock_balance eq "before_banks"} {
  tool_step balance_clock_tree
} elseif {$clock_balance ne "after_banks"} {
  fail "unknown clock_balance '$clock_balance'"
}

# output arrival of a clock cell at the slow corner, on placement estimates
proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max]
    }
  }
  fail "clock cell [$inst getName] has no output"
}

# every clock buffer's and gate's output arrival before the banks join, which
# the sizing of the tapped nets' drivers below restores
set arrival_before {}
if {$clock_tap_sizing} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      dict set arrival_before [$inst getName] [output_arrival $inst]
    }
  }
}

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

# A bank buffer beside its bank loads its tap with the wire to the bank, which
# slows the tap's other loads and every register below them. The tap's driver
# is sized up, a size at a time, until its other loads are back within
# clock_tap_late of their output arrival before the banks joined, or it is the
# largest of clock_tap_sizes.
proc tap_lateness {net} {
  global arrival_before
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![dict exists $arrival_before $name]} continue
    set worst [expr {max($worst, [output_arrival [$iterm getInst]] - [dict get $arrival_before $name])}]
  }
  return $worst
}
if {$clock_tap_sizing} {
  set taps {}
  dict for {name root_name} $macro_clocks {
    set bank_net [[[$block findInst $name] findITerm clk] getNet]
    set tap [[[[net_driver $bank_net] getInst] findITerm A] getNet]
    if {$tap ni $taps} { lappend taps $tap }
  }
  set report [open $out_dir/tap_sizing.txt w]
  foreach tap $taps {
    set driver [[net_driver $tap] getInst]
    estimate_parasitics -placement
    set late [tap_lateness $tap]
    set line "[$tap getName] [$driver getName] [[$driver getMaster] getName] [format %.1f $late] ps"
    set size [lsearch $clock_tap_sizes [[$driver getMaster] getName]]
    while {$size >= 0 && $late > $clock_tap_late && $size < [llength $clock_tap_sizes] - 1} {
      incr size
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_tap_sizes $size]]
      estimate_parasitics -placement
      set late [tap_lateness $tap]
      append line ", [lindex $clock_tap_sizes $size] [format %.1f $late] ps"
    }
    puts $report $line
  }
  close $report
  detailed_placement
}

# the balancing round over the whole tree, banks included, where the settings
# ask for it after the banks join
if {$clock_balance eq "after_banks"} {
  tool_step balance_clock_tree
}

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
