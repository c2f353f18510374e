source flow/load.tcl
source flow/macro_plan.tcl

read_libraries
read_db $build_dir/pins.odb
set block [ord::get_db_block]

place_banks $block

# legality: inside the core, on the placement grid, apart with their halos
set halo [ord::microns_to_dbu $macro_halo]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] - $halo < [$core xMin] || [$box yMin] - $halo < [$core yMin] || [$box xMax] + $halo > [$core xMax] || [$box yMax] + $halo > [$core yMax]} {
    fail "macro $name with its halo leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  foreach other $placed {
    lassign $other other_name x_min y_min x_max y_max
    if {[$box xMin] < $x_max + $halo && [$box xMax] + $halo > $x_min && [$box yMin] < $y_max + $halo && [$box yMax] + $halo > $y_min} {
      fail "macros $name and $other_name overlap with their halos"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "placed [llength $placed] macros"

write_db $build_dir/macros.odb
