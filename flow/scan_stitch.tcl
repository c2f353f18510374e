source flow/load.tcl

load_stage $build_dir/spares.odb
set block [ord::get_db_block]
set out_dir $build_dir/stitch
file mkdir $out_dir

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units are single flops, or a synchronizer's first stage with its second
set units {clk {} pclk {}}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  dict set flops [regsub {\$.*} $name {}] $inst
}
set partners {}
set taken {}
dict for {key inst} $flops {
  if {[regsub {\.stage1$} $key .stage2 partner] && [dict exists $flops $partner]} {
    dict set partners $key $partner
    dict set taken $partner 1
  }
}
dict for {key inst} $flops {
  if {[dict exists $taken $key]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    fail "scan flop [$inst getName] is clocked from '$clock'"
  }
  set members [list $inst]
  if {[dict exists $partners $key]} {
    lappend members [dict get $flops [dict get $partners $key]]
  }
  lassign [center $inst] x y
  dict lappend units $clock [list $x $y $members]
}

# clk flops in vertical stripes of equal count, one chain each; a chain runs north
# along the west half of its stripe and back south along the east half, so both
# ends lie near the scan pins on the south edge
proc snake {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  concat $west $east
}
set core_units [lsort -integer -index 0 [dict get $units clk]]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_units] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
  dict set chains $chain [snake [lrange $core_units $first $last]]
}
dict set chains $scan_pclk_chain [snake [dict get $units pclk]]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch, and hand the last flop to scan_out in place of the constant
set report [open $out_dir/chains.txt w]
dict for {chain chain_units} $chains {
  set net [port_net "scan_in\[$chain\]"]
  set count 0
  set last ""
  foreach unit $chain_units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set last $inst
      incr count
    }
  }
  if {[regexp {\.stage1(\$|$)} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $bterm connect $net
  }
  puts $report "chain $chain: $count flops, [[lindex $chain_units 0 2 0] getName] to [$last getName]"
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
puts [exec cat $out_dir/chains.txt]

set unconstrained [unconstrained_endpoints]
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints"
}

check_supplies 0
write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def
write_verilog $out_dir/$design_top.v
