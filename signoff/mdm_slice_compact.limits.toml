kind = "block"
kit = "asap7"

# the derivative with 256-word banks in its own outline: the same 10-lane
# slice at 1.06 GHz with the same ports and budgets; planned about 50,000
# cells, ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# samples from carrier recovery, west edge
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_frame"]
modes = ["func"]
input_ns = [0.0, 0.547]

# TX symbols to the pulse shaper
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [0.0, 0.424]

# LLR beats to the FEC decoder, east edge
[[timing.port]]
name = ["llr_data*", "llr_valid", "llr_start"]
modes = ["func"]
output_ns = [0.0, 0.396]

# bits from the FEC encoder, east edge
[[timing.port]]
name = ["enc_data*", "enc_valid"]
modes = ["func"]
input_ns = [0.0, 0.377]

# APB3, north edge, 40% of its period
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one symbol a lane each cycle, each way, no stall
[[goal]]
figure = "rx_symbols_per_lane"
value = "bench_rx_symbols_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "tx_symbols_per_lane"
value = "bench_tx_symbols_per_cycle / bench_lanes"
min = 1.0

# the lane count of the released slice
[[goal]]
figure = "bench_lanes"
min = 10
max = 10

# ten banks of 256 x 64 bits, 16.72 x 42.0 um each, and no other macro
[[goal]]
figure = "macro_area_um2"
min = 7022
max = 7023

# the derivative's own outline at 47% starting utilization,
# 214.272 x 133.92 um, 6.2% less than rev 1's
[[goal]]
figure = "die_area_um2"
min = 28695
max = 28696

# the logic's power on the workload at TT, SRAMs aside, as for the 1.06 GHz grade
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 25.7
