include = "signoff/mdm_slice_fast.limits.toml"
design = "fast/design.json"

[files]
synth = "build/fast/synth/mdm_slice.v"
def = "build/fast/routed.def"
gds = "build/fast/mdm_slice.gds"

# the rev 1 routed layout: the faster grade drops into the same place on the
# top level's floorplan revision 1
[frozen]
start = "build/routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the faster grade is a new set of base layers in the outline of rev 1, with its ports, pin sites and pin order"

# the typical-only Liberty gives each SRAM 2.985 to 3.004 mW on the workload,
# so 0.02 mW more counts every macro at no less than the 3 mW of the requirements
[power]
macro_mw = { fakeram7_128x64 = 0.02 }
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mdm_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_slice_fast.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# enc_ready leaves a flop toward the encoder, east edge
[[timing.port]]
name = ["enc_ready"]
modes = ["func"]
output_ns = [0.0, 0.3332]

# scan ports stand still in functional mode, 40% of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]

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
from = ["u_apb_regs.applied_pattern", "u_apb_regs.applied_w16", "u_apb_regs.applied_w64", "u_apb_regs.applied_rx_enable", "u_apb_regs.applied_tx_enable", "u_apb_regs.applied_rx_invert", "u_apb_regs.applied_tx_invert"]
reason = "the applied copy is held stable from the apply until the acknowledge returns, and the shadow loads on the synchronized request's rising edge"

# the latency test must catch a lane pipeline one stage longer
[[fault]]
patch = "tests/faults/fast_latency_extra_stage.patch"
command = "tests/run_latency.sh --design fast/design.json"
says = "above 10"
