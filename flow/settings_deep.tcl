# the derivative with 256-word banks, 1.06 GHz, in the outline and pins of rev 1

# constraints of each mode; repair times the functional budgets of rev 1
set func_sdc constraints/mdm_slice_deep.func.sdc
set shift_sdc constraints/mdm_slice_deep.shift.sdc
set repair_sdc constraints/mdm_slice_deep.func.sdc

# port budgets counted from sign-off's reference register
set port_reference signoff
set keep_port_buffers 1

# ten banks of 256 words in two rows of facing pairs
set macro_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set bank_plan flow/bank_plan_deep.tcl

# each slot's gather registers within the gather strip, beside their pins,
# with a column at the core edge for the port buffers
set gather_margin 3.0
set gather_edge 1.08

# floorplan: the die and pin sites of rev 1, with spares counted as placed
set die_size {221.184 138.24}
set pin_plan flow/pins_rev1.tcl
set spare_estimate placed

# spares: a cluster in every bank channel and edge strip, and two XOR-type
# gates of each kind, as in the faster grade
set spare_channels 1
set spare_offset 12.96
set spare_kinds {
  INVx1_ASAP7_75t_L 2 lo
  BUFx2_ASAP7_75t_L 2 lo
  NAND2x1_ASAP7_75t_L 2 hi
  NOR2x1_ASAP7_75t_L 2 lo
  XOR2x1_ASAP7_75t_L 2 lo
  XNOR2x1_ASAP7_75t_L 2 lo
  AOI21x1_ASAP7_75t_L 1 lo
  OAI21x1_ASAP7_75t_L 1 lo
  AO22x1_ASAP7_75t_L 2 lo
  SDFHx1_ASAP7_75t_R 2 clk
}
