source flow/load.tcl

load_stage $build_dir/placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set out_dir $build_dir/report
file mkdir $out_dir
estimate_parasitics -placement

# worst paths with their depth in cells
proc path_table {file paths} {
  set table [open $file w]
  puts $table "slack_ps\tdepth\tstartpoint\tendpoint"
  foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
    }
    puts $table [format "%.1f\t%d\t%s\t%s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $table
}

set summary [open $out_dir/summary.txt w]
proc figure {name value} {
  upvar #0 summary summary
  puts $summary "$name $value"
  puts "$name $value"
}

# setup and hold at SS on ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/hold.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt
path_table $out_dir/setup_paths.tsv [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack]
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]

# port budgets of rev 1, then the rev 2 budgets on the same placement
set rx_ports [get_ports {rx_data[*] rx_valid rx_frame}]
set llr_ports [get_ports {llr_data[*] llr_valid llr_start}]
proc port_slack {args} {
  set path [find_timing_paths -path_delay max {*}$args]
  if {$path eq ""} { return "none" }
  format %.1f [get_property [lindex $path 0] slack]
}
figure rx_slack_ps [port_slack -from $rx_ports]
figure llr_slack_ps [port_slack -to $llr_ports]
set_input_delay -clock clk -max 613 $rx_ports
set_output_delay -clock clk -max 472 $llr_ports
figure rev2_rx_slack_ps [port_slack -from $rx_ports]
figure rev2_llr_slack_ps [port_slack -to $llr_ports]
figure rev2_setup_wns_ps [format %.1f [worst_slack -max]]
report_checks -path_delay max -from $rx_ports -digits 1 > $out_dir/rev2_rx.txt
report_checks -path_delay max -to $llr_ports -digits 1 > $out_dir/rev2_llr.txt

# congestion by a global route of the placement
tee -quiet -variable route_log {global_route -allow_congestion -verbose}
set overflow none
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
figure route_overflow $overflow
set route_report [open $out_dir/route.txt w]
puts $route_report $route_log
close $route_report

# size
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure placed_cells $cells
figure tap_cells $taps
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
close $summary
