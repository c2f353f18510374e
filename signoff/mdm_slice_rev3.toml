include = ["signoff/mdm_slice_rev2.limits.toml", "signoff/mdm_slice.limits.toml"]
design = "eco/rev3/design.json"

[vars]
def = "build/rev3/routed.def"
gds = "build/rev3/mdm_slice.gds"

[files]
synth = "build/rev3/synth/mdm_slice.v"
def = "$def"
gds = "$gds"

# the rev 2 routed layout: spectral inversion in the metal and via layers alone
[frozen]
start = "build/rev2/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "rev 3 connects spare cells of the base and reroutes their nets; cells, fill, pins and the clock tree stay as in rev 2"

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
sdc = ["constraints/mdm_slice_rev2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdm_slice.shift.sdc"]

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
from = ["u_apb_regs.applied_pattern", "u_apb_regs.applied_w16", "u_apb_regs.applied_w64", "u_apb_regs.applied_rx_enable", "u_apb_regs.applied_tx_enable"]
reason = "the applied copy is held stable from the apply until the acknowledge returns, and the shadow loads on the synchronized request's rising edge"

# the applied inversion bits of the changed RTL stand on spare flops of the
# base: applied_rx_invert and applied_tx_invert, as the ECO assigns them
[[crossing]]
scheme = "qualified"
from = ["spare_x081_y099_sdfh_3", "spare_x081_y099_sdfh_4"]
reason = "the applied inversion bits are held stable with the rest of the applied copy, and the core loads them on the synchronized request's rising edge"

# the latency test must catch a pipeline two stages longer
[[fault]]
patch = "tests/faults/latency_extra_stages.patch"
command = "tests/run_latency.sh"
says = "above 10"
