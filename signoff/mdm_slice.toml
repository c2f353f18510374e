include = "signoff/mdm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mdm_slice.v"
def = "build/stitched.def"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mdm_slice.func.sdc"]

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
