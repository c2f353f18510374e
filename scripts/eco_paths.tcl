source flow/load.tcl

# inputs from the environment: ECO_PATHS_DB, ECO_PATHS_CORNER (SS or FF),
# ECO_PATHS_SPEF, ECO_PATHS_SPARES (the ECO's spares_used.tsv), ECO_PATHS_OUT
proc setting {name} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  return $::env($name)
}
set db_file [setting ECO_PATHS_DB]
set corner [setting ECO_PATHS_CORNER]
set spef_file [setting ECO_PATHS_SPEF]
set spares_file [setting ECO_PATHS_SPARES]
set out_file [setting ECO_PATHS_OUT]
foreach file [list $db_file $spef_file $spares_file] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1

# parasitics first, so that the port budgets take their reference arrival
# from the extracted tree
read_spef $spef_file
if {[read_constraints constraints/mdm_slice_rev2.func.sdc]} {
  fail "the constraints name objects that the design lacks"
}

# output pins of the spares in use
set pins {}
set spares [open $spares_file]
gets $spares
while {[gets $spares line] >= 0} {
  set name [lindex [split $line \t] 0]
  set pin [get_pins -quiet $name/Y]
  if {![llength $pin]} { set pin [get_pins -quiet $name/QN] }
  if {![llength $pin]} { fail "no output pin on spare $name" }
  lappend pins {*}$pin
}
close $spares
if {![llength $pins]} { fail "no spares in use" }

set delay [expr {$corner eq "FF" ? "min" : "max"}]
with_output_to_variable summary {
  report_checks -path_delay $delay -through $pins -group_path_count 12 -endpoint_path_count 1 -format end
}
with_output_to_variable worst {
  report_checks -path_delay $delay -through $pins -fields {fanout cap slew} -digits 1
}
set out [open $out_file w]
puts $out $summary
puts $out $worst
close $out
puts $summary
