# ============================================================================
# tieq.toml   sign-off configuration of the frozen design
# ============================================================================

include = "signoff/tieq.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tieq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tieq/base/6_final.odb"
gds   = "build/flow/results/asap7/tieq/base/6_final.gds"

# Memories: kit macros with own behavioral models
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/tieq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tieq_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the RTL, and scan_en and test_mode are 0 in functional use"

# Port drive and load, both modes
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift: every port is budgeted at half the 5 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
