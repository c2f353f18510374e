source flow/load.tcl

# one corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the next level
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/handoff
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/routed.odb

# the port drivers are left out of the SDC, because the model would count the
# driving cell into every arc from a port
set ::clock_tree_built 1
if {[read_constraints $out_dir/views.sdc]} {
  fail "the view constraints name objects that the design lacks"
}
read_spef $out_dir/$design_top.spef
write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib
