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
reason = "the ECO adds its cells in free sites with every base cell locked; the base cells listed first are the ones that the patch removes (build/compact_rev2/patch/removed.txt), the readback logic of prdata bits 4 and 16 to 31, which the patch rebuilds and leaves without loads, and the clock tree gains only the new flops, their leaf buffers and the twins of the receive control's two gates (eco/compact_rev2/patch.tcl)"
except = [
  "_38225_", "_38226_", "_38227_", "_38228_", "_38229_", "_38230_", "_38231_", "_38290_",
  "_38291_", "_38293_", "_38296_", "_38297_", "_38299_", "_38300_", "_38301_", "_38302_",
  "_38303_", "_38304_", "_38305_", "_38306_", "_38307_", "_38308_", "_38309_", "_38310_",
  "_38311_", "_38312_", "_38313_", "_38314_", "_38315_", "_38316_", "_38317_", "_38318_",
  "_38319_", "_38320_", "_38321_", "_38322_", "_38323_", "_38324_", "_38325_", "_38326_",
  "_38327_", "_38328_", "_38329_", "_38330_", "_38331_", "_38332_", "_38333_", "_38334_",
  "_38335_", "_38336_", "_38337_", "_38338_", "_38339_", "_38340_", "_38341_", "_38342_",
  "_38343_", "_38344_", "_38345_", "_38346_", "_38347_", "_38348_", "_38349_", "_38350_",
  "_38351_", "_38352_", "_38353_", "_38354_", "_38355_", "_38356_", "_38357_", "_38358_",
  "_38359_", "_38360_", "_38361_", "remap4584", "remap4585", "remap4586", "remap5069", "remap5070",
  "remap5071", "remap5072", "remap5073", "remap5074", "remap5075",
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
