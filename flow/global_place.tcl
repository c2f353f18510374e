source flow/load.tcl

load_stage $build_dir/scan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

global_placement -timing_driven -routability_driven -density $place_density

check_supplies 0
write_db $build_dir/global.odb
write_def $build_dir/global.def
