source flow/load.tcl

# one mode's constraints with the tree's latencies resolved, for the next level
set mode $::env(MODE)
set out_dir $build_dir/handoff
file mkdir $out_dir
set ::clock_tree_built 1
load_stage $build_dir/routed.odb $::env(MODE_SDC)
write_sdc $out_dir/${design_top}_$mode.sdc
