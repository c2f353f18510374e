include = "signoff/mdm_slice_compact.limits.toml"
design = "eco/compact_rev2/design.json"

# the power run's workload: -D workload=split_workload measures it with
# split_weights at 1
[vars]
workload = "workload"

[files]
synth = "build/compact_rev2/synth/mdm_slice.v"
def = "build/compact_rev2/routed.def"
gds = "build/compact_rev2/mdm_slice.gds"

# the compact's routed layout of release 1.6: per-polarization weights as an
# all-layer functional ECO, with the ports, pins, outline, placement and clock
# tree of the base
[frozen]
start = "build/compact/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds its cells in free sites with every base cell locked; the base cells listed first are the readback logic of prdata bits 4 and 16 to 31 and the buffers in front of the port buffers of prdata bits 18 and 23, which the patch rebuilds and leaves without loads, and the clock tree gains only the new flops, their leaf buffers and the twins of the receive control's two gates (eco/compact_rev2/patch.tcl)"
except = [
  "_38617_", "_38618_", "_38623_", "_38624_", "_38625_", "_38626_", "_38627_", "_38714_",
  "_38715_", "_38716_", "_38717_", "_38718_", "_38719_", "_38720_", "_38721_", "_38722_",
  "_38723_", "_38724_", "_38725_", "_38726_", "_38727_", "_38728_", "_38729_", "_38730_",
  "_38731_", "_38732_", "_38733_", "_38734_", "_38735_", "_38736_", "_38737_", "_38738_",
  "_38739_", "_38740_", "_38741_", "_38742_", "_38743_", "_38744_", "_38745_", "_38746_",
  "_38747_", "_38748_", "_38749_", "_38750_", "_38751_", "_38753_", "_38754_", "_38755_",
  "_38756_", "_38757_", "_38758_", "_38759_", "_38760_", "_38761_", "_38762_", "_38763_",
  "_38764_", "_38765_", "_38766_", "_38767_", "_38768_", "_38769_", "_38770_", "_38771_",
  "_38772_", "_38773_", "_38774_", "_38775_", "_38776_", "_38777_", "_38778_", "_38779_",
  "_38780_", "_38781_", "_38782_", "_38783_", "_38784_", "_38785_", "_38786_", "rebuffer3081",
  "rebuffer3137",
  "eco_clock_*", "u_apb_regs.*_y*", "u_apb_regs.*split_weights*", "u_config_sync.*_y*", "u_rx_control.*_y*"
]

# The typical-only Liberty charges a 256-word bank the same clock energy as a
# 128-word one, about 3 mW on the workload, though it takes the accesses of two.
# 3.02 mW more counts every bank at no less than 6 mW, so that the 60 mW that
# the requirements assume for the buffers lands on the ten banks.
[power]
macro_mw = { fakeram_256x64 = 3.02 }
workload = "test=$workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mdm_slice_deep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_slice_deep.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# enc_ready leaves a flop toward the encoder, east edge
[[timing.port]]
name = ["enc_ready"]
modes = ["func"]
output_ns = [0.0, 0.377]

# scan ports stand still in functional mode, 40% of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# every port at the tester, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# registers are 32-bit words, so the byte offset within a word is not decoded
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are word-wide and paddr[1:0] is ignored, as the interface description states"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_n", "u_apb_reset.stage2_n"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2_n"]
modes = ["func"]
reason = "the synchronized APB reset freezes the core's request detector through a two-flop synchronizer in clk"

# status and handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.cfg_configured", "u_config_sync.reload_wanted", "u_config_sync.request", "u_config_sync.underrun_gray", "u_config_sync.underrun_zero", "u_rx_control.rx_aligned", "u_tx_unpack.tx_running"]
reason = "request and acknowledge of the four-phase handshake, the reload request and the status flags are levels; the underrun count is Gray coded and changes one bit an edge while it counts; its clear by rst_n changes several bits at once, but the word holds while the core is in reset, so the zero flag beside it is set at least two clk edges earlier and every pclk sample that can mix old and cleared bits reads zero"

# shadow configuration
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.applied_pattern", "u_apb_regs.applied_w16", "u_apb_regs.applied_w64", "u_apb_regs.applied_rx_enable", "u_apb_regs.applied_tx_enable", "u_apb_regs.applied_rx_invert", "u_apb_regs.applied_tx_invert", "u_apb_regs.applied_split_weights", "u_apb_regs.applied_w16_y", "u_apb_regs.applied_w64_y"]
reason = "the applied copy is held stable from the apply until the acknowledge returns, and the shadow loads on the synchronized request's rising edge"

# the latency test must catch two more stages ahead of the bank writes
[[fault]]
patch = "tests/faults/compact_rev2_latency_extra_stages.patch"
command = "tests/run_latency.sh --design eco/compact_rev2/design.json"
says = "above 10"
