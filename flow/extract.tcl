source flow/load.tcl

set ::clock_tree_built 1
load_stage $build_dir/routed.odb
set out_dir $build_dir/handoff
file mkdir $out_dir

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_top.spef

# views of the routed block
write_verilog $out_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
