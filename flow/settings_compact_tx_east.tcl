# a trial of the compact outline with the transmit pair at the east end of the
# south row, beside the encoder pins, and the south realign pairs west of it;
# judged at global route against the kept order (runs/compact_layout.rst)
source flow/settings_compact.tcl
set bank_plan flow/bank_plan_compact_tx_east.tcl
