source flow/settings.tcl

set patch [lindex $argv 0]
set out [lindex $argv 1]
set_thread_count $thread_count

# only the spare kinds, with the plain twin of the spare scan flop
foreach lib [corner_libs SS] {
  read_liberty $lib
}
set spare_masters {DFFHQNx1_ASAP7_75t_R}
foreach {name count tie} $spare_kinds {
  if {![string match SDF* $name]} {
    lappend spare_masters $name
  }
}
set_dont_use *
unset_dont_use $spare_masters
set_port_buffer -none

read_rtl -top eco_patch $patch
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -goal area
report_cell_usage -flat
write_netlist -flat $out
