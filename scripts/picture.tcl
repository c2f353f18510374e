source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/placed.def
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/placed.png
