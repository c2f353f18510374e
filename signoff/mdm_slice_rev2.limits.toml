kind = "block"
kit = "asap7"

# rev 2 budgets, read ahead of the rev 1 limits so that these entries bind

# samples from carrier recovery, 65% of the period
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_frame"]
modes = ["func"]
input_ns = [0.0, 0.613]

# LLR beats to the FEC decoder, 50% of the period
[[timing.port]]
name = ["llr_data*", "llr_valid", "llr_start"]
modes = ["func"]
output_ns = [0.0, 0.472]

# instances added or moved by the ECO
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 2500
