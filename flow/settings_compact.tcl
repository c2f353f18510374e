# the derivative with 256-word banks in an outline of its own, sized by the
# requirements' starting utilization of 47%: 62 steps of the 2.16 um grid high
# at 1.6:1, with the derivative's settings, constraints and bank plan
source flow/settings_deep.tcl

# floorplan: 214.272 x 133.92 um, a core of 209.952 x 129.6 um inside the
# 2.16 um margins, with pin sites planned from the bank plan
set die_size {214.272 133.92}
set pin_plan flow/pins_compact.tcl

# the derivative's pin plan, whose edges, order and widths the compact keeps
set pin_reference flow/pins_rev1.tcl

# each llr slot's 64 pins are 6.1 um tall and their gather fence reaches
# gather_margin beyond them, so two slots beside one row stand 12.96 um apart
# (six rows of the 2.16 um grid) and their fences do not meet
set llr_slot_pitch 12.96

# the derivative's north row starts 113.076 um from its die's west edge (its
# placed layout); the north pins keep their distance from that row's west end
set pin_reference_north_row 113.076

# the floorplan check holds each llr slot within its pair's row and the encoder
# pins within the transmit pair's row
set pins_beside_rows 1

# The spare grid is centred in the core height, as in the derivative: 10.8 um
# from the core's foot and head in a core of 129.6 um, which also puts a
# column 2 um west of the north row's west halo
set spare_offset 10.8

# The clock tree: branches of BUFx8 and BUFx12, leaves sized by their load
# from BUFx4 up, and up to 32 sinks a leaf. In the first release of this
# outline the tree builder gave the compact's denser rows 525 leaf buffers,
# mostly BUFx4, on 12.5 sinks a leaf, and two more branch levels above them
# than the derivative's, 52 ps of insertion delay at SS (runs/compact_layout.rst,
# The two clock trees). Without BUFx4 in the branches the tree keeps the
# derivative's depth; BUFx8 on every leaf cost 0.3 mW of clock power in
# internal power on light leaves, so the leaves are sized by load as the
# derivative's are; and up to 32 sinks let each tight register group take one
# leaf, as the derivative's port tree does at 24 (the trials of
# flow/settings_compact_trial.tcl, runs/compact_layout.rst, The clock tree of
# release 1.6).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 32

# Two of the bank buffers' taps stand on the transmit gate's branch, on
# drivers that the tree builder sized for a few fF. A balancing round with the
# banks on the tree retards the whole register tree to that branch, so the
# register tree is balanced before the banks join, and each tap's driver is
# sized up for the bank buffer's load (runs/compact_clock_repair.rst).
set clock_balance before_banks
set clock_tap_sizing 1
