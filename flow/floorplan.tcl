source flow/load.tcl
source flow/macro_plan.tcl

set out_dir $build_dir/floorplan
file mkdir $out_dir

read_libraries
read_physical_libraries
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
if {[read_constraints $func_sdc]} {
  fail "constraints name objects that the netlist lacks"
}

set block [ord::get_db_block]
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no master $name" }
  return $master
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop flavour]} {
    set scan [dict get $scan_flops $flop]_ASAP7_75t_$flavour
    set scan_growth [expr {$scan_growth + [master_area [find_master $scan]] - [master_area $master]}]
    incr flop_count
  }
}

# core and die at the target utilization, taps estimated from the rows
set site_width 0.054
set row_height 0.27
set tap_area [master_area [find_master $tap_master]]
set tap_area_estimate 0.0

# spares counted at one cluster a grid point of the whole core, an upper bound
set cluster_area [expr {[master_area [find_master $spare_tie_high]] + [master_area [find_master $spare_tie_low]]}]
foreach {name count tie} $spare_kinds {
  set cluster_area [expr {$cluster_area + $count * [master_area [find_master $name]]}]
}
set pclk_spare_area [expr {$spare_pclk_clusters * $spare_pclk_flops * [master_area [find_master SDFHx1_ASAP7_75t_R]]}]
set spare_area_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set needed [expr {($cell_area + $scan_growth + $tap_area_estimate + $spare_area_estimate + $macro_area) / $target_utilization}]
  # the die is a times as wide as high and the core lies m inside it, so the core
  # area (a h - 2 m)(h - 2 m) gives a quadratic in the die height h
  set a $aspect_ratio
  set m $die_margin
  set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $needed))) / (2 * $a)}]
  set core_height [expr {$die_height - 2 * $m}]
  set core_width [expr {$aspect_ratio * $die_height - 2 * $m}]
  set rows [expr {$core_height / $row_height}]
  set tap_area_estimate [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
  set grid_points [expr {int(ceil(($core_width - $spare_offset) / $spare_pitch) * ceil(($core_height - $spare_offset) / $spare_pitch))}]
  set spare_area_estimate [expr {$grid_points * $cluster_area + $pclk_spare_area}]
}

# the east column holds four realign groups and the tx row, each one macro high
set stack_height [macro_column_height]
if {$core_height < $stack_height} {
  puts "core height raised from [format %.1f $core_height] to [format %.1f $stack_height] um for the macro column"
  set core_height $stack_height
}

# snap to the macro grid of eight rows and to whole sites
set rows [expr {8 * int(ceil($core_height / $macro_grid - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin}]
set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $die_margin}]

# a grade that drops into another grade's outline takes that die as it is
if {[llength $die_size]} {
  lassign $die_size die_width die_height
  set core_height [expr {$die_height - 2 * $die_margin}]
  set core_width [expr {$die_width - 2 * $die_margin}]
  if {abs($core_height / $macro_grid - round($core_height / $macro_grid)) > 1e-6} {
    fail "the given die leaves a core off the macro grid"
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $scan_growth + $tap_area_estimate + $spare_area_estimate + $macro_area) / $core_area}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $tracks_script

# spares counted only where a cluster clears the macro column, its halo and
# the channel mouths, as the spares stage places them
if {$spare_estimate eq "placed"} {
  set keep_out [macro_keep_outs]

  # cluster rows of at most spare_row_width, as the spares stage packs them
  set cluster_rows 1
  set row_used 0.0
  set cluster_cells {}
  foreach {name count tie} $spare_kinds {
    lappend cluster_cells {*}[lrepeat $count $name]
  }
  lappend cluster_cells $spare_tie_high $spare_tie_low
  foreach name $cluster_cells {
    set width [ord::dbu_to_microns [[find_master $name] getWidth]]
    if {$row_used > 0 && $row_used + $width > $spare_row_width + 1e-9} {
      incr cluster_rows
      set row_used 0.0
    }
    set row_used [expr {$row_used + $width}]
  }
  set cluster_height [expr {$cluster_rows * $row_height}]

  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set grid_points 0
  set grid_centres {}
  for {set y [expr {$core_y0 + $spare_offset}]} {$y + $cluster_height / 2 < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_x0 + $spare_offset}]} {$x + $spare_row_width / 2 < $core_x1} {set x [expr {$x + $spare_pitch}]} {
      set x0 [expr {$x - $spare_row_width / 2}]
      set y0 [expr {$core_y0 + floor(($y - $cluster_height / 2 - $core_y0) / $row_height + 1e-9) * $row_height}]
      set x1 [expr {$x0 + $spare_row_width}]
      set y1 [expr {$y0 + $cluster_height}]
      set clear 1
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 1e-9 && $x1 > $bx0 + 1e-9 && $y0 < $by1 - 1e-9 && $y1 > $by0 + 1e-9} {
          set clear 0
          break
        }
      }
      incr grid_points $clear
      if {$clear} {
        lappend grid_centres [list $x $y]
      }
    }
  }

  # and one in each bank channel that no grid cluster lies in
  if {$spare_channels} {
    foreach centre [channel_centres [macro_plan_boxes] [core_box] $spare_row_width $cluster_height] {
      lassign $centre x y
      set covered 0
      foreach point $grid_centres {
        if {abs([lindex $point 0] - $x) <= $spare_pitch / 2 + 1e-9 && abs([lindex $point 1] - $y) <= $spare_pitch / 2 + 1e-9} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set x0 [expr {$x - $spare_row_width / 2}]
      set y0 [expr {$core_y0 + floor(($y - $cluster_height / 2 - $core_y0) / $row_height + 1e-9) * $row_height}]
      set x1 [expr {$x0 + $spare_row_width}]
      set y1 [expr {$y0 + $cluster_height}]
      set clear 1
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 1e-9 && $x1 > $bx0 + 1e-9 && $y0 < $by1 - 1e-9 && $y1 > $by0 + 1e-9} {
          set clear 0
          break
        }
      }
      incr grid_points $clear
    }
  }
  set spare_area_estimate [expr {$grid_points * $cluster_area + $pclk_spare_area}]
  set utilization [expr {($cell_area + $scan_growth + $tap_area_estimate + $spare_area_estimate + $macro_area) / $core_area}]
}

# sizes for the documents
set note [open $out_dir/sizes.rst w]
puts $note "Floorplan sizes"
puts $note "==============="
puts $note ""
puts $note "The die is sized by the floorplan step from the synthesized netlist."
puts $note ""
puts $note ".. list-table::"
puts $note "   :header-rows: 1"
puts $note ""
puts $note "   * - quantity"
puts $note "     - value"
foreach {label value} [list \
    "standard cells (synthesis)" [format "%.1f um2, %d cells" $cell_area [expr {[llength [$block getInsts]] - $macro_count}]] \
    "scan flops, growth" [format "%.1f um2, %d flops" $scan_growth $flop_count] \
    "tap cells, estimate" [format "%.1f um2" $tap_area_estimate] \
    [expr {$spare_estimate eq "placed" ? "spare cells, clusters clear of the macros" : "spare cells, upper bound"}] [format "%.1f um2, %d clusters" $spare_area_estimate $grid_points] \
    "SRAM macros" [format "%.1f um2, %d macros" $macro_area $macro_count] \
    "target utilization" [format "%.0f%%" [expr {100 * $target_utilization}]] \
    "core" [format "%.3f x %.3f um, %.0f um2" $core_width $core_height $core_area] \
    "die margin" [format "%.2f um each side" $die_margin] \
    "die" [format "%.3f x %.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]] \
    "utilization at the floorplan" [format "%.1f%%" [expr {100 * $utilization}]]] {
  puts $note "   * - $label"
  puts $note "     - $value"
}
close $note
puts [exec cat $out_dir/sizes.rst]

write_db $build_dir/floorplan.odb
