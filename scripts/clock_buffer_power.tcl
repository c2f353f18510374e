# Power of the clock tree's buffers (instances named clkbuf*) at TT on
# placement estimates, the clock wires on M5 as the clock stage takes them,
# to compare trees before routing; sign-off's power check gives the figure
# that counts. The activity is the timer's default, which toggles the clock
# nets at their clocks' rates.
# Environment: CLOCK_POWER_DB, CLOCK_POWER_OUT.
source flow/load.tcl

foreach name {CLOCK_POWER_DB CLOCK_POWER_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(CLOCK_POWER_DB)]} { fail "cannot read $::env(CLOCK_POWER_DB)" }
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_db $::env(CLOCK_POWER_DB)
set ::clock_tree_built 1
if {[read_constraints $func_sdc]} {
  fail "the constraints name objects that the design lacks"
}
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set cells [get_cells clkbuf*]
if {[llength $cells] == 0} { fail "no clock buffer (clkbuf*) in $::env(CLOCK_POWER_DB)" }
with_output_to_variable text {report_power -instances $cells -digits 6}
set total 0.0
set counted 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+(\S+)\s*$} $line -> internal switching leakage power name]} {
    set total [expr {$total + $power}]
    incr counted
  }
}
if {$counted != [llength $cells]} {
  fail "the power report gave $counted of [llength $cells] clock buffers"
}
set out [open $::env(CLOCK_POWER_OUT) w]
puts $out [format "clock buffers %d, power %.3f mW at TT on placement estimates, from %s" $counted [expr {$total * 1e3}] $::env(CLOCK_POWER_DB)]
close $out
puts [format "clock buffers %d, power %.3f mW" $counted [expr {$total * 1e3}]]
