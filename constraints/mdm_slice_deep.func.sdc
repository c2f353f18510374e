# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# samples from carrier recovery
set rx_ports [get_ports {rx_data[*] rx_valid rx_frame}]
set_input_delay {*}$core -max 547 $rx_ports
set_input_delay {*}$core -min 0 $rx_ports

# tx symbols to the pulse shaper
set tx_ports [get_ports {tx_data[*] tx_valid}]
set_output_delay {*}$core -max 424 $tx_ports
set_output_delay {*}$core -min 0 $tx_ports

# llr beats to the decoder
set llr_ports [get_ports {llr_data[*] llr_valid llr_start}]
set_output_delay {*}$core -max 396 $llr_ports
set_output_delay {*}$core -min 0 $llr_ports

# bits from the encoder
set enc_ports [get_ports {enc_data[*] enc_valid}]
set_input_delay {*}$core -max 377 $enc_ports
set_input_delay {*}$core -min 0 $enc_ports
set_output_delay {*}$core -max 377 [get_ports enc_ready]
set_output_delay {*}$core -min 0 [get_ports enc_ready]

# apb, 40% of pclk
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports, static in this mode, with 40% of the period
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [lmap chain $core_chains {get_ports "scan_in\[$chain\]"}]
set core_scan_out [lmap chain $core_chains {get_ports "scan_out\[$chain\]"}]
set_input_delay {*}$core -max 377 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 377 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and presetn are asynchronous and only reach reset_sync, which releases them
# on its own clock, so their arrival is bounded to one core period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk and clk crossing
# clk and pclk are asynchronous. Every path between them ends in a two-flop synchronizer
# or a shadow register loaded after the synchronized request, so setup is bounded to one
# core period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
