# The clk tree of a routed level, read from the clock port to every register
# and SRAM clock pin: the cells of each level with their masters and mean
# output arrival, the routed wire from the port to the first buffer, and the
# latest sink's branch cell by cell with its places, at one corner on the
# level's own extraction, or before routing on the clock stage's placement
# estimates (CLOCK_TREE_SPEF=placement).
# Environment: CLOCK_TREE_DB, CLOCK_TREE_CORNER, CLOCK_TREE_SPEF, CLOCK_TREE_OUT.
source flow/load.tcl

proc setting {name} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  return $::env($name)
}
set db_file [setting CLOCK_TREE_DB]
set corner [setting CLOCK_TREE_CORNER]
set spef_file [setting CLOCK_TREE_SPEF]
set out_file [setting CLOCK_TREE_OUT]
if {$corner ni {SS TT FF}} { fail "unknown corner '$corner'" }
set files [list $db_file]
if {$spef_file ne "placement"} { lappend files $spef_file }
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
if {[read_constraints $func_sdc]} {
  fail "the constraints name objects that the design lacks"
}
source $rc_script
if {$spef_file eq "placement"} {
  # as the clock stage estimates the tree: clock wires on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set_cmd_units -time ps

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc rise_arrival {pin_name} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# routed length of a net in um, from its wire's segments
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return 0.0 }
  return [expr {[$wire getLength] / double($::dbu)}]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set port [$block findBTerm clk]
if {$port eq "NULL"} { fail "no clk port" }
set root_net [$port getNet]
set port_box [$port getBBox]
set port_place [format "(%.1f, %.1f)" [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]

# walk the tree: a clock cell is any cell whose output drives further clock
# nets (buffers, inverters, clock gates); a sink is a register's or SRAM's clk pin
set level_cells [dict create]
set sinks {}
set parent [dict create]
set frontier [list [list $root_net 0 "" clk 0]]
set leaf_seen [dict create]
set tree_wire 0.0
# for each tree that the builder grows (from the port, and from each clock
# gate's output): its buffers, its deepest buffer level, its register sinks and
# the clock gates that it feeds
set trees [dict create]
proc tree_add {tree key {amount 1}} {
  global trees
  if {![dict exists $trees $tree $key]} { dict set trees $tree $key 0 }
  dict set trees $tree $key [expr {[dict get $trees $tree $key] + $amount}]
}
proc tree_max {tree key value} {
  global trees
  if {![dict exists $trees $tree $key] || [dict get $trees $tree $key] < $value} { dict set trees $tree $key $value }
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level driver tree depth
    set tree_wire [expr {$tree_wire + [wire_um $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      set outputs {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend outputs $out }
      }
      set is_clock_cell [expr {[regexp {^(BUF|INV|ICG|HB)} [$master getName]] && [llength $outputs] == 1}]
      if {$is_clock_cell} {
        dict set parent $name $driver
        dict lappend level_cells [expr {$level + 1}] $inst
        if {[string match ICG* [$master getName]]} {
          tree_add $tree gates
          tree_add $name buffers 0
          lappend next [list [[lindex $outputs 0] getNet] [expr {$level + 1}] $name $name 0]
        } else {
          tree_add $tree buffers
          tree_max $tree depth [expr {$depth + 1}]
          lappend next [list [[lindex $outputs 0] getNet] [expr {$level + 1}] $name $tree [expr {$depth + 1}]]
        }
      } else {
        lappend sinks [list $inst [$iterm getMTerm] $level $driver]
        tree_add $tree sinks
        if {$driver ne "" && ![dict exists $leaf_seen $driver] && ![string match ICG* [[[$block findInst $driver] getMaster] getName]]} {
          dict set leaf_seen $driver 1
          tree_add $tree leaves
        }
        tree_max $tree depth $depth
      }
    }
  }
  set frontier $next
}

set report [open $out_file w]
puts $report "clk tree at $corner from $db_file, parasitics: $spef_file"
if {$spef_file eq "placement"} {
  puts $report "clock port at $port_place um; not routed"
} else {
  puts $report [format "clock port at %s um; wire from the port to the first cells %.1f um" $port_place [wire_um $root_net]]
}
set first [dict get $level_cells 1]
foreach inst $first {
  puts $report [format "  level 1 cell %s %s at %s um" [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
}

# each level: cell count, masters, mean output arrival, mean wire of its output nets
puts $report "level\tcells\tmasters\tmean_output_arrival_ps\tmax_output_arrival_ps\tmean_output_wire_um\tmax_output_wire_um"
set previous 0.0
foreach level [lsort -integer [dict keys $level_cells]] {
  set masters [dict create]
  set arrivals {}
  set wires {}
  foreach inst [dict get $level_cells $level] {
    dict incr masters [[$inst getMaster] getName]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set arrival [rise_arrival [$inst getName]/[[$out getMTerm] getName]]
      if {$arrival ne ""} { lappend arrivals $arrival }
      lappend wires [wire_um [$out getNet]]
    }
  }
  set text {}
  foreach m [lsort [dict keys $masters]] { lappend text "[dict get $masters $m] $m" }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  set peak [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0.0}]
  if {$::spef_file eq "placement"} {
    # no routes yet: no wire figures
    set wire_text "-\t-"
  } else {
    set wire_text [format "%.1f\t%.1f" [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}] [tcl::mathfunc::max {*}$wires]]
  }
  puts $report [format "%d\t%d\t%s\t%.1f\t%.1f\t%s" $level [llength [dict get $level_cells $level]] \
    [join $text ", "] $mean $peak $wire_text]
}

# the port's tree and the gates' trees
proc tree_text {tree} {
  global trees
  set get {{key} {upvar 1 tree tree; global trees; expr {[dict exists $trees $tree $key] ? [dict get $trees $tree $key] : 0}}}
  return [format "%d buffers (%d leaves), %d buffer levels, %d register and SRAM sinks, %d clock gates" \
    [apply $get buffers] [apply $get leaves] [apply $get depth] [apply $get sinks] [apply $get gates]]
}
puts $report "tree of the clk port: [tree_text clk]"
set gate_depths [dict create]
set gate_sinks 0
set gate_buffers 0
set gate_leaves 0
foreach tree [dict keys $trees] {
  if {$tree eq "clk"} continue
  set depth [expr {[dict exists $trees $tree depth] ? [dict get $trees $tree depth] : 0}]
  dict incr gate_depths $depth
  incr gate_sinks [expr {[dict exists $trees $tree sinks] ? [dict get $trees $tree sinks] : 0}]
  incr gate_buffers [expr {[dict exists $trees $tree buffers] ? [dict get $trees $tree buffers] : 0}]
  incr gate_leaves [expr {[dict exists $trees $tree leaves] ? [dict get $trees $tree leaves] : 0}]
}
set text {}
foreach d [lsort -integer [dict keys $gate_depths]] { lappend text "[dict get $gate_depths $d] with $d" }
puts $report [format "trees of %d clock gates: %d buffers (%d leaves), %d register sinks; buffer levels: %s" \
  [expr {[dict size $trees] - 1}] $gate_buffers $gate_leaves $gate_sinks [join $text ", "]]

# sinks: levels of cells above each, by kind, and the latest sink's branch
set kinds [dict create]
set latest ""
set latest_time -1e9
foreach sink $sinks {
  lassign $sink inst mterm level driver
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  dict lappend kinds $kind $level
  set arrival [rise_arrival [$inst getName]/[$mterm getName]]
  if {$arrival eq ""} continue
  dict lappend kind_arrivals $kind $arrival
  if {$arrival > $latest_time} {
    set latest_time $arrival
    set latest $sink
  }
}
foreach kind [lsort [dict keys $kinds]] {
  set levels [dict get $kinds $kind]
  set counts [dict create]
  foreach l $levels { dict incr counts $l }
  set text {}
  foreach l [lsort -integer [dict keys $counts]] { lappend text "[dict get $counts $l] at $l" }
  set arrivals [dict get $kind_arrivals $kind]
  puts $report [format "%s sinks: %d, cells above them: %s; arrival mean %.1f ps, %.1f to %.1f" $kind [llength $levels] \
    [join $text ", "] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# leaf buffers: the buffers that drive register clock pins, by master
set leaves [dict create]
foreach sink $sinks {
  lassign $sink inst mterm level driver
  if {[[$inst getMaster] isBlock] || $driver eq ""} continue
  set cell [$block findInst $driver]
  if {![string match BUF* [[$cell getMaster] getName]]} continue
  dict set leaves $driver [[$cell getMaster] getName]
}
set counts [dict create]
dict for {name master} $leaves { dict incr counts $master }
set text {}
foreach m [lsort [dict keys $counts]] { lappend text "[dict get $counts $m] $m" }
set buffer_count 0
dict for {level cells} $level_cells {
  foreach inst $cells {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { incr buffer_count }
  }
}
if {$spef_file ne "placement"} {
  puts $report [format "routed wire of the clk tree's nets: %.0f um" $tree_wire]
}
puts $report [format "clock buffers and inverters: %d; leaf buffers: %d (%s), %.1f register sinks a leaf" $buffer_count \
  [dict size $leaves] [join $text ", "] [expr {[dict size $leaves] ? [llength [dict get $kinds register]] / double([dict size $leaves]) : 0.0}]]

lassign $latest inst mterm level driver
puts $report [format "latest sink %s/%s at %s um, arrival %.1f ps, %d cells above it:" [$inst getName] [$mterm getName] \
  [place_of $inst] $latest_time $level]
set branch {}
set name $driver
while {$name ne ""} {
  set branch [linsert $branch 0 $name]
  set name [dict get $parent $name]
}
foreach name $branch {
  set cell [$block findInst $name]
  foreach out [$cell getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set arrival [rise_arrival $name/[[$out getMTerm] getName]]
    puts $report [format "  %s %s at %s um, output arrival %.1f ps, output wire %s um, fanout %d" $name \
      [[$cell getMaster] getName] [place_of $cell] $arrival \
      [expr {$spef_file eq "placement" ? "-" : [format %.1f [wire_um [$out getNet]]]}] \
      [expr {[llength [[$out getNet] getITerms]] - 1}]]
  }
}
close $report
puts "clock tree: [llength $sinks] sinks, [llength [dict keys $level_cells]] levels, report in $out_file"
