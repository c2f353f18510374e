source flow/load.tcl
source flow/macro_plan.tcl

read_libraries
read_db $build_dir/pins.odb
set block [ord::get_db_block]

# banks by name: realign group j bank k, tx bank k, where k = 2 * half + parity
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_realign\.g_group\[(\d)\]\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> group bank]} {
    dict set rows group$group $bank $inst
  } elseif {[regexp {^u_tx_buffer\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> bank]} {
    dict set rows tx $bank $inst
  } else {
    fail "macro $name belongs to no row"
  }
}
foreach row {group0 group1 group2 group3 tx} {
  if {![dict exists $rows $row] || [dict size [dict get $rows $row]] != 4} {
    fail "row $row does not hold four banks"
  }
}

# each half is a facing pair: the west bank mirrored so both pin edges face the channel
set spans [macro_row_spans]
set columns [macro_row_columns]
set halo [ord::microns_to_dbu $macro_halo]
dict for {row banks} $rows {
  set bottom [lindex [dict get $spans $row] 0]
  dict for {bank inst} $banks {
    set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $bank] $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# soft blockages over the channel mouths keep the openings free for wires
set master [[ord::get_db] findMaster $macro_master]
set width [ord::dbu_to_microns [$master getWidth]]
lassign [core_box] x0 y0 x1 y1
dict for {row span} $spans {
  lassign $span bottom top
  foreach west {0 2} {
    set left [expr {[lindex $columns $west] + $width + $macro_halo}]
    set right [expr {[lindex $columns [expr {$west + 1}]] - $macro_halo}]
    create_blockage -soft -region [list $left [expr {max($y0, $bottom - $macro_halo - $mouth_depth)}] $right [expr {$bottom - $macro_halo}]]
    create_blockage -soft -region [list $left [expr {$top + $macro_halo}] $right [expr {min($y1, $top + $macro_halo + $mouth_depth)}]]
  }
}

# legality: inside the core, on the placement grid, apart with their halos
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
