name,figure,value
mdm_slice,bench_cycles,4324
mdm_slice,bench_lanes,10
mdm_slice,bench_rx_symbols_per_cycle,10
mdm_slice,bench_steady_from_ns,1583.6
mdm_slice,bench_steady_to_ns,3849.2
mdm_slice,bench_tx_symbols_per_cycle,10
mdm_slice,cell_area_um2,6526.75
mdm_slice,core_area_um2,29042.4
mdm_slice,die_area_um2,30576.5
mdm_slice,excepted_endpoints,1208
mdm_slice,exceptions,14
mdm_slice,hold_slack_ns,0.010016
mdm_slice,logic_power_mw,22.1642
mdm_slice,max_delays_ns,1.943
mdm_slice,period_ns,0.943
mdm_slice,power_mw,82.4717
mdm_slice,rx_symbols_per_lane,1
mdm_slice,setup_slack_ns,0.038974
mdm_slice,synth_cells,36417
mdm_slice,timed_endpoints,32444
mdm_slice,tx_symbols_per_lane,1
mdm_slice,wire_length_um,316339
mdm_slice_compact,bench_cycles,4324
mdm_slice_compact,bench_lanes,10
mdm_slice_compact,bench_rx_symbols_per_cycle,10
mdm_slice_compact,bench_steady_from_ns,1583.6
mdm_slice_compact,bench_steady_to_ns,3849.2
mdm_slice_compact,bench_tx_symbols_per_cycle,10
mdm_slice_compact,cell_area_um2,6200.51
mdm_slice_compact,core_area_um2,27209.8
mdm_slice_compact,die_area_um2,28695.3
mdm_slice_compact,excepted_endpoints,1216
mdm_slice_compact,exceptions,14
mdm_slice_compact,hold_slack_ns,0.007697
mdm_slice_compact,logic_power_mw,21.0931
mdm_slice_compact,max_delays_ns,1.943
mdm_slice_compact,period_ns,0.943
mdm_slice_compact,power_mw,81.1765
mdm_slice_compact,rx_symbols_per_lane,1
mdm_slice_compact,setup_slack_ns,0.033308
mdm_slice_compact,synth_cells,35178
mdm_slice_compact,timed_endpoints,28632
mdm_slice_compact,tx_symbols_per_lane,1
mdm_slice_compact,wire_length_um,280676
mdm_slice_compact_rev2,bench_cycles,4324
mdm_slice_compact_rev2,bench_lanes,10
mdm_slice_compact_rev2,bench_rx_symbols_per_cycle,10
mdm_slice_compact_rev2,bench_steady_from_ns,1583.6
mdm_slice_compact_rev2,bench_steady_to_ns,3849.2
mdm_slice_compact_rev2,bench_tx_symbols_per_cycle,10
mdm_slice_compact_rev2,cell_area_um2,6473.23
mdm_slice_compact_rev2,core_area_um2,27209.8
mdm_slice_compact_rev2,die_area_um2,28695.3
mdm_slice_compact_rev2,excepted_endpoints,1280
mdm_slice_compact_rev2,exceptions,14
mdm_slice_compact_rev2,hold_slack_ns,0.009194
mdm_slice_compact_rev2,logic_power_mw,21.3344
mdm_slice_compact_rev2,max_delays_ns,1.943
mdm_slice_compact_rev2,period_ns,0.943
mdm_slice_compact_rev2,power_mw,81.4178
mdm_slice_compact_rev2,rx_symbols_per_lane,1
mdm_slice_compact_rev2,setup_slack_ns,0.037306
mdm_slice_compact_rev2,synth_cells,35300
mdm_slice_compact_rev2,timed_endpoints,29548
mdm_slice_compact_rev2,tx_symbols_per_lane,1
mdm_slice_compact_rev2,wire_length_um,311940
mdm_slice_deep,bench_cycles,4324
mdm_slice_deep,bench_lanes,10
mdm_slice_deep,bench_rx_symbols_per_cycle,10
mdm_slice_deep,bench_steady_from_ns,1583.6
mdm_slice_deep,bench_steady_to_ns,3849.2
mdm_slice_deep,bench_tx_symbols_per_cycle,10
mdm_slice_deep,cell_area_um2,6271.46
mdm_slice_deep,core_area_um2,29042.4
mdm_slice_deep,die_area_um2,30576.5
mdm_slice_deep,excepted_endpoints,1216
mdm_slice_deep,exceptions,14
mdm_slice_deep,hold_slack_ns,0.007273
mdm_slice_deep,logic_power_mw,21.4018
mdm_slice_deep,max_delays_ns,1.943
mdm_slice_deep,period_ns,0.943
mdm_slice_deep,power_mw,81.4859
mdm_slice_deep,rx_symbols_per_lane,1
mdm_slice_deep,setup_slack_ns,0.038195
mdm_slice_deep,synth_cells,35178
mdm_slice_deep,timed_endpoints,28644
mdm_slice_deep,tx_symbols_per_lane,1
mdm_slice_deep,wire_length_um,285403
mdm_slice_fast,bench_cycles,4363
mdm_slice_fast,bench_lanes,10
mdm_slice_fast,bench_rx_symbols_per_cycle,10
mdm_slice_fast,bench_steady_from_ns,1487.4
mdm_slice_fast,bench_steady_to_ns,3489
mdm_slice_fast,bench_tx_symbols_per_cycle,10
mdm_slice_fast,cell_area_um2,6602.14
mdm_slice_fast,core_area_um2,29042.4
mdm_slice_fast,die_area_um2,30576.5
mdm_slice_fast,excepted_endpoints,1216
mdm_slice_fast,exceptions,14
mdm_slice_fast,hold_slack_ns,0.006953
mdm_slice_fast,logic_power_mw,26.6521
mdm_slice_fast,max_delays_ns,1.833
mdm_slice_fast,period_ns,0.833
mdm_slice_fast,power_mw,94.5081
mdm_slice_fast,rx_symbols_per_lane,1
mdm_slice_fast,setup_slack_ns,0.025658
mdm_slice_fast,synth_cells,34765
mdm_slice_fast,timed_endpoints,35592
mdm_slice_fast,tx_symbols_per_lane,1
mdm_slice_fast,wire_length_um,304130
mdm_slice_rev2,bench_cycles,4324
mdm_slice_rev2,bench_lanes,10
mdm_slice_rev2,bench_rx_symbols_per_cycle,10
mdm_slice_rev2,bench_steady_from_ns,1583.6
mdm_slice_rev2,bench_steady_to_ns,3849.2
mdm_slice_rev2,bench_tx_symbols_per_cycle,10
mdm_slice_rev2,cell_area_um2,6526.75
mdm_slice_rev2,core_area_um2,29042.4
mdm_slice_rev2,die_area_um2,30576.5
mdm_slice_rev2,eco_cells_touched,0
mdm_slice_rev2,excepted_endpoints,1208
mdm_slice_rev2,exceptions,14
mdm_slice_rev2,hold_slack_ns,0.010016
mdm_slice_rev2,logic_power_mw,22.1859
mdm_slice_rev2,max_delays_ns,1.943
mdm_slice_rev2,period_ns,0.943
mdm_slice_rev2,power_mw,82.4934
mdm_slice_rev2,rx_symbols_per_lane,1
mdm_slice_rev2,setup_slack_ns,0.027779
mdm_slice_rev2,synth_cells,36417
mdm_slice_rev2,timed_endpoints,32444
mdm_slice_rev2,tx_symbols_per_lane,1
mdm_slice_rev2,wire_length_um,319193
mdm_slice_rev3,bench_cycles,4324
mdm_slice_rev3,bench_lanes,10
mdm_slice_rev3,bench_rx_symbols_per_cycle,10
mdm_slice_rev3,bench_steady_from_ns,1583.6
mdm_slice_rev3,bench_steady_to_ns,3849.2
mdm_slice_rev3,bench_tx_symbols_per_cycle,10
mdm_slice_rev3,cell_area_um2,6526.75
mdm_slice_rev3,core_area_um2,29042.4
mdm_slice_rev3,die_area_um2,30576.5
mdm_slice_rev3,eco_cells_touched,0
mdm_slice_rev3,excepted_endpoints,1216
mdm_slice_rev3,exceptions,14
mdm_slice_rev3,hold_slack_ns,0.010027
mdm_slice_rev3,logic_power_mw,22.2565
mdm_slice_rev3,max_delays_ns,1.943
mdm_slice_rev3,period_ns,0.943
mdm_slice_rev3,power_mw,82.564
mdm_slice_rev3,rx_symbols_per_lane,1
mdm_slice_rev3,setup_slack_ns,0.010111
mdm_slice_rev3,synth_cells,36406
mdm_slice_rev3,timed_endpoints,32468
mdm_slice_rev3,tx_symbols_per_lane,1
mdm_slice_rev3,wire_length_um,326957
