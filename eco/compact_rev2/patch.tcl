source flow/load.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_BASE_DB) $func_sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set db [ord::get_db]
set patch_dir $build_dir/patch
set out_dir $build_dir/eco
file mkdir $out_dir

proc read_table {path} {
  set rows {}
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    lappend rows [split $line \t]
  }
  close $handle
  return $rows
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# new cells take the base's form of flat names, brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set base_insts [$block getInsts]
remove_fillers

# every base cell stays where it is through every step of the ECO
set base_placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend base_placed $inst
  }
}

# The base's clock trunks run on the clock layers (min_clock_layer to
# max_clock_layer, M5 and M6), where a new wire beside or across a trunk adds
# to the load of every register below it. The ECO's global routes leave those
# layers a tenth of their tracks, so the new and rerouted nets keep mostly to
# the other layers.
set clock_layer_share 0.1
for {set level [string range $min_clock_layer 1 end]} {$level <= [string range $max_clock_layer 1 end]} {incr level} {
  set_global_routing_layer_adjustment M$level [expr {1.0 - $clock_layer_share}]
}
global_route -start_incremental

# objects of the base by the names that the netlist writes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
set touched [dict create]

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

# a kept net such as scan_en takes the new pins and stays kept
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# new cells, flops as their scan twins
set scan_enable [$block findNet scan_en]
set new_cells [dict create]
set clocks [dict create]
foreach row [read_table $patch_dir/cells.tsv] {
  lassign $row name master_name clock
  set name [db_name $name]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> flop flavour]} {
    set master_name [dict get $scan_flops $flop]_ASAP7_75t_$flavour
  }
  if {[string match SDFH* $master_name]} {
    dict set clocks $name $clock
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
  dict set instances $name $inst
  if {[dict exists $clocks $name]} {
    attach [$inst findITerm SE] $scan_enable
  }
}
foreach row [read_table $patch_dir/pins.tsv] {
  lassign $row name pin net_name
  set name [db_name $name]
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $name"
  }
  set net [find_net $net_name]
  attach $iterm $net
  touch $net
}

# moved pins of the base
foreach row [read_table $patch_dir/rewire.tsv] {
  lassign $row name pin net_name
  if {![dict exists $instances $name]} {
    fail "no instance $name in the base"
  }
  set iterm [[dict get $instances $name] findITerm $pin]
  set old_net [$iterm getNet]
  touch $old_net
  set kept [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $iterm disconnect
  $old_net setDoNotTouch $kept
  set net [find_net $net_name]
  attach $iterm $net
  touch $net
}

# base cells left without loads
set removed 0
set handle [open $patch_dir/removed.txt]
while {[gets $handle name] >= 0} {
  set inst [dict get $instances $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  dict unset instances $name
  incr removed
}
close $handle
puts "patch: [dict size $new_cells] cells added, $removed removed"

# each new cell starts at the mean of the base pins it connects, new
# neighbours counted as they settle
set points [dict create]
dict for {name inst} $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_cells [$other_inst getName]]} continue
      # a base net that feeds the cell counts at its driver only
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [center $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set points $name [list $xs $ys]
}
set core [$block getCoreArea]
set default_x [expr {([$core xMin] + [$core xMax]) / 2}]
set default_y [expr {([$core yMin] + [$core yMax]) / 2}]
# a new register starts on its x sibling and a cloned tree cell on its
# original, whose places the base flow chose
set places [dict create]
set anchored [dict create]
foreach row [read_table $patch_dir/anchors.tsv] {
  lassign $row name beside
  set name [db_name $name]
  if {![dict exists $instances $beside]} {
    fail "no instance $beside in the base"
  }
  dict set places $name [center [dict get $instances $beside]]
  dict set anchored $name 1
}
dict for {name inst} $new_cells {
  if {[dict exists $anchored $name]} continue
  lassign [dict get $points $name] xs ys
  if {[llength $xs]} {
    dict set places $name [list [mean $xs] [mean $ys]]
  } else {
    dict set places $name [list $default_x $default_y]
  }
}
for {set round 0} {$round < 10} {incr round} {
  dict for {name inst} $new_cells {
    if {[dict exists $anchored $name]} continue
    lassign [dict get $points $name] xs ys
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name || ![dict exists $new_cells $other_name]} continue
        lassign [dict get $places $other_name] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places $name [list [mean $xs] [mean $ys]]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the clock tree's leaves: nets of buffers below a root that drive registers
proc clock_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# new flops get leaf buffers of their own, driven from the net that feeds the
# nearest leaf of their root, so that the base registers keep their leaves' loads
set by_root [dict create]
dict for {name clock} $clocks {
  dict lappend by_root $clock $name
}
set twin_gates {u_rx_control.u_weight_gate.u_cell u_rx_control.u_constant_gate.u_cell
  u_config_sync.u_shadow_gate.u_cell u_config_sync.u_constant_gate.u_cell}
set scan_groups {}
set twins [dict create]
set feeds [dict create]
set clock_feed_buffer BUFx2_ASAP7_75t_L
set strong_leaf_buffer BUFx8_ASAP7_75t_L
set leaf_report [open $out_dir/clock_leaves.txt w]
set leaf_count 0
dict for {clock flops} $by_root {
  if {$clock in {clk pclk}} {
    set root_net [[$block findBTerm $clock] getNet]
  } else {
    set root_net [[[dict get $instances $clock] findITerm GCLK] getNet]
  }
  set leaves [clock_leaves $root_net]
  # groups of at most the cluster size, by position along the rows
  set flops [lsort -command {apply {{a b} {
    global places
    lassign [dict get $places $a] ax ay
    lassign [dict get $places $b] bx by
    expr {$ay < $by ? -1 : $ay > $by ? 1 : ($ax < $bx ? -1 : $ax > $bx)}
  }}} $flops]
  set groups [expr {([llength $flops] + $clock_cluster_size - 1) / $clock_cluster_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $flops] / $groups}]
    set last [expr {($group + 1) * [llength $flops] / $groups - 1}]
    set members [lrange $flops $first $last]
    set xs {}
    set ys {}
    foreach name $members {
      lassign [dict get $places $name] x y
      lappend xs $x
      lappend ys $y
    }
    set x [mean $xs]
    set y [mean $ys]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      set driver [driver_of $leaf]
      if {$driver eq ""} continue
      lassign [center [$driver getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $driver
      }
    }
    if {$nearest eq ""} {
      # a root without buffers drives its registers itself
      set leaf_net $root_net
      puts $leaf_report "$clock: [llength $members] flops on the root net [$root_net getName]"
    } else {
      set leaf_inst [$nearest getInst]
      set parent [[$leaf_inst findITerm A] getNet]
      # every gate of new flops gets a twin on the same enable, test enable
      # and clock pin's net, and the twin drives their leaves, so that no base
      # branch or gate output takes a new load
      set gate [driver_of $parent]
      set gate_inst ""
      if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        set gate_inst [$gate getInst]
      } elseif {$clock in $twin_gates} {
        set gate_inst [dict get $instances $clock]
      }
      if {$gate_inst ne "" && [dict exists $twins [$gate_inst getName]]} {
        set parent [dict get $twins [$gate_inst getName]]
      } elseif {$gate_inst ne ""} {
        set twin_name "eco_clock_gate_$leaf_count"
        set twin [odb::dbInst_create $block [$gate_inst getMaster] $twin_name]
        dict set new_cells $twin_name $twin
        foreach pin {ENA SE} {
          set net [[$gate_inst findITerm $pin] getNet]
          attach [$twin findITerm $pin] $net
          touch $net
        }
        # the base gate's clock pin hangs on a buffer of its own, which one
        # more gate would slow; the twin gets a small buffer beside that one
        # on the same branch, a small share of the branch's load
        set gate_clock [[$gate_inst findITerm CLK] getNet]
        set feed [driver_of $gate_clock]
        if {$feed ne "" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
          set feed_inst [$feed getInst]
          set branch [[$feed_inst findITerm A] getNet]
          if {![dict exists $feeds [$feed_inst getName]]} {
            set feed_name "eco_clock_feed_$leaf_count"
            set copy [odb::dbInst_create $block [$db findMaster $clock_feed_buffer] $feed_name]
            dict set new_cells $feed_name $copy
            attach [$copy findITerm A] $branch
            touch $branch
            set feed_net [odb::dbNet_create $block "${feed_name}_net"]
            $feed_net setSigType CLOCK
            [$copy findITerm Y] connect $feed_net
            lassign [center $feed_inst] fx fy
            $copy setLocation [expr {int($fx)}] [expr {int($fy)}]
            $copy setPlacementStatus PLACED
            dict set feeds [$feed_inst getName] $feed_net
            puts $leaf_report "$clock: $feed_name $clock_feed_buffer beside [$feed_inst getName], fed by [$branch getName]"
          }
          set gate_clock [dict get $feeds [$feed_inst getName]]
        }
        attach [$twin findITerm CLK] $gate_clock
        touch $gate_clock
        set parent [odb::dbNet_create $block "${twin_name}_net"]
        $parent setSigType CLOCK
        [$twin findITerm GCLK] connect $parent
        lassign [center $gate_inst] gx gy
        $twin setLocation [expr {int($gx)}] [expr {int($gy)}]
        $twin setPlacementStatus PLACED
        dict set twins [$gate_inst getName] $parent
        puts $leaf_report "$clock: $twin_name [[$gate_inst getMaster] getName] beside [$gate_inst getName], on [$gate_clock getName]"
      }
      set buffer_name "eco_clock_leaf_$leaf_count"
      # a leaf of more than 16 flops takes the stronger leaf buffer of the
      # compact's tree, to keep the clock slew of its flops under 60 ps
      set leaf_master [$leaf_inst getMaster]
      if {[llength $members] > 16} {
        set leaf_master [$db findMaster $strong_leaf_buffer]
      }
      set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
      dict set new_cells $buffer_name $buffer
      incr leaf_count
      [$buffer findITerm A] connect $parent
      set leaf_net [odb::dbNet_create $block "${buffer_name}_net"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm Y] connect $leaf_net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      touch $parent
      puts $leaf_report "$clock: $buffer_name [$leaf_master getName] beside [$leaf_inst getName], fed by [$parent getName], [llength $members] flops"
    }
    foreach name $members {
      [[dict get $new_cells $name] findITerm CLK] connect $leaf_net
    }
    lappend scan_groups $members
    touch $leaf_net
  }
}
close $leaf_report
puts [exec cat $out_dir/clock_leaves.txt]

# the new nets' slew, capacitance and fanout, with the base cells kept as they are
foreach inst $base_insts {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 10 -repair_tns 100
set repaired 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_cells [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {name inst} $new_cells {
  if {[catch {$inst getName}]} {
    dict unset new_cells $name
  }
}
puts "repair: $repaired cells added, [dict size $new_cells] new cells in all"

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $base_insts {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 0
  }
}
check_placement

# each new flop enters its clock's chains after the nearest flop that has a
# scan successor, right at that successor's scan input, behind the buffers
# and inverters that repair put on the path
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
set anchors {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $clocks [$inst getName]]} continue
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [scan_successor $net] eq ""} continue
  set domain [expr {[string match *pclk* [[[$inst findITerm CLK] getNet] getName]] ? "pclk" : "clk"}]
  dict lappend anchors $domain $inst
}
# the flops of one leaf form a run of their own, ordered along the rows, and
# the run enters the chain at one place, so that few scan paths cross leaves
set scan_report [open $out_dir/scan_inserted.txt w]
foreach members $scan_groups {
  set members [lsort -command {apply {{a b} {
    global new_cells
    lassign [center [dict get $new_cells $a]] ax ay
    lassign [center [dict get $new_cells $b]] bx by
    expr {$ay < $by ? -1 : $ay > $by ? 1 : ($ax < $bx ? -1 : $ax > $bx)}
  }}} $members]
  set first [dict get $new_cells [lindex $members 0]]
  set domain [expr {[dict get $clocks [lindex $members 0]] eq "pclk" ? "pclk" : "clk"}]
  lassign [center $first] x y
  set nearest ""
  set best 1e18
  foreach anchor [dict get $anchors $domain] {
    lassign [center $anchor] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $anchor
    }
  }
  set successor [scan_successor [[$nearest findITerm QN] getNet]]
  set net [$successor getNet]
  $successor disconnect
  touch $net
  foreach name $members {
    set inst [dict get $new_cells $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $net
    }
    touch $net
  }
  $successor connect $net
  puts $scan_report "[llength $members] flops from [lindex $members 0] to [lindex $members end] after [$nearest getName] ([format %.1f [expr {$best / 1000.0}]] um)"
}
close $scan_report

# the chains as stitched now, from each scan input
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set first ""
  set last ""
  while {1} {
    set successor [scan_successor $net]
    if {$successor eq ""} break
    set last [$successor getInst]
    if {$first eq ""} { set first $last }
    incr count
    set net [[$last findITerm QN] getNet]
  }
  puts $report "chain $chain: $count flops, [$first getName] to [$last getName]"
}
close $report
puts [exec cat $out_dir/chains.txt]

# every net that gained, lost or moved a pin is routed again; kept nets are
# opened for the router and kept again after detailed routing
touch $scan_enable
set new_nets 0
set kept_report [open $out_dir/kept_nets.txt w]
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  if {[catch {$net getName}]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net isDoNotTouch]} {
    puts $kept_report [$net getName]
    $net setDoNotTouch 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr new_nets
}
close $kept_report
set report [open $out_dir/rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "route: $new_nets nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# timing round at global route on the new cells and nets, the base's cells
# kept as they are
global_route -start_incremental
estimate_parasitics -global_routing
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
foreach inst $base_insts {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 0
  }
}
# only the round's own cells may move: every net of a cell that moves after
# global routing must lose its wires, or the router finds stale guides
set resized {}
set round_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set new_cells $name $inst
    dict set round_cells $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && ![dict exists $new_cells $name]} {
    lappend resized $inst
  }
}
set added [dict size $round_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $round_cells [$inst getName]] || $inst in $resized} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set report [open $out_dir/resized.txt w]
foreach inst [concat $resized [dict values $round_cells]] {
  if {$inst in $resized} {
    puts $report "[$inst getName]\t[dict get $masters [$inst getName]]\t[[$inst getMaster] getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
close $report
puts "timing round: $added cells added, [llength $resized] base cells resized"
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt

# every new cell with its master and place
set report [open $out_dir/added.txt w]
foreach name [lsort [dict keys $new_cells]] {
  set inst [dict get $new_cells $name]
  if {[catch {center $inst} place]} continue
  lassign $place x y
  puts $report "$name\t[[$inst getMaster] getName]\t[format %.3f [expr {$x / 1000.0}]]\t[format %.3f [expr {$y / 1000.0}]]"
}
close $report

foreach inst $base_placed {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_supplies
write_db $build_dir/eco_global.odb
