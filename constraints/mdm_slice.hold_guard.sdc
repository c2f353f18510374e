# Read by the flow alone, after the clock tree and after the mode's own SDC.
# The flow times both corners in one session and sign-off one corner a session,
# so the register that the port budgets refer to can differ by 10 ps between
# them. Input ports are therefore repaired for hold against an arrival 15 ps
# earlier than the budget's own.
set guard -15

# core clock inputs
set core [at_mean_arrival clk]
set core_inputs [get_ports {rx_data[*] rx_valid rx_frame enc_data[*] enc_valid}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
foreach chain $core_chains {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -min $guard $core_inputs

# apb clock inputs
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -min $guard [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
