# ============================================================================
# tieq.toml   sign-off configuration of the frozen design
# ============================================================================

include = "signoff/tieq.limits.toml"
design  = "design.json"
patience = 4

# The flow variant to judge: closure, the routed database after make closure,
# or base before it (-D variant=base)
[vars]
variant = "closure"

[files]
synth = "build/flow/results/asap7/tieq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tieq/$variant/6_final.odb"
gds   = "build/flow/results/asap7/tieq/$variant/6_final.gds"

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

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_control_crossing.core_ready", "u_control_crossing.settings_acknowledge", "u_control_crossing.settings_request", "u_control_crossing.tap_acknowledge", "u_control_crossing.tap_request"]
reason = "toggles and levels of the settings exchange, the tap handshake and core ready, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.settings_hold"]
to     = ["u_control_crossing.frozen", "u_control_crossing.step"]
reason = "FREEZE and STEP are held in the ring domain while the settings request toggles, and taken in the core when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.request_hold"]
to     = ["u_control_crossing.tap_index", "u_control_crossing.tap_phase", "u_control_crossing.tap_write", "u_control_crossing.tap_write_data"]
reason = "the tap command is held in the ring domain from before the request rises until the acknowledge returns, and taken in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.status_hold"]
to     = ["u_control_crossing.status_copy"]
reason = "counters and status are held in the core from before the acknowledge toggles until the next request, and taken in the ring on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.result_hold"]
to     = ["u_control_crossing.result_error", "u_control_crossing.ring_tap_read_data"]
reason = "the tap result is held in the core while the acknowledge is high, and taken in the ring on the synchronized acknowledge"

# Asynchronous resets, each into its three-stage synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "rst_n is asynchronous and is synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous and is synchronized on assertion and release"

# Scan ports in functional mode: scan_en is 0, so they only load the chain ends
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Power at TT on the workload, release 1.1
[[goal]]
figure = "power_mw"
max    = 127.0

# Power: the workload run's activity, fed at the chip's bumps
# Each rail's bumps stand 50 um apart in one row across the block's middle
# (y = 26.6 um), VDD at x = 25, 75 .. 225 um and VSS at x = 50, 100 .. 250 um.
# A bump's 16 um square pad lands on every M9 strap of its rail within 8 um of
# its centre, fed here at five points 4 um apart along each strap.
[power]
mode = "func"
sources.VDD = [
    ["M9",  21.9, 18.6], ["M9",  21.9, 22.6], ["M9",  21.9, 26.6], ["M9",  21.9, 30.6],
    ["M9",  21.9, 34.6], ["M9",  27.1, 18.6], ["M9",  27.1, 22.6], ["M9",  27.1, 26.6],
    ["M9",  27.1, 30.6], ["M9",  27.1, 34.6], ["M9",  32.3, 18.6], ["M9",  32.3, 22.6],
    ["M9",  32.3, 26.6], ["M9",  32.3, 30.6], ["M9",  32.3, 34.6], ["M9",  68.7, 18.6],
    ["M9",  68.7, 22.6], ["M9",  68.7, 26.6], ["M9",  68.7, 30.6], ["M9",  68.7, 34.6],
    ["M9",  73.9, 18.6], ["M9",  73.9, 22.6], ["M9",  73.9, 26.6], ["M9",  73.9, 30.6],
    ["M9",  73.9, 34.6], ["M9",  79.1, 18.6], ["M9",  79.1, 22.6], ["M9",  79.1, 26.6],
    ["M9",  79.1, 30.6], ["M9",  79.1, 34.6], ["M9", 120.7, 18.6], ["M9", 120.7, 22.6],
    ["M9", 120.7, 26.6], ["M9", 120.7, 30.6], ["M9", 120.7, 34.6], ["M9", 125.9, 18.6],
    ["M9", 125.9, 22.6], ["M9", 125.9, 26.6], ["M9", 125.9, 30.6], ["M9", 125.9, 34.6],
    ["M9", 131.1, 18.6], ["M9", 131.1, 22.6], ["M9", 131.1, 26.6], ["M9", 131.1, 30.6],
    ["M9", 131.1, 34.6], ["M9", 167.5, 18.6], ["M9", 167.5, 22.6], ["M9", 167.5, 26.6],
    ["M9", 167.5, 30.6], ["M9", 167.5, 34.6], ["M9", 172.7, 18.6], ["M9", 172.7, 22.6],
    ["M9", 172.7, 26.6], ["M9", 172.7, 30.6], ["M9", 172.7, 34.6], ["M9", 177.9, 18.6],
    ["M9", 177.9, 22.6], ["M9", 177.9, 26.6], ["M9", 177.9, 30.6], ["M9", 177.9, 34.6],
    ["M9", 219.5, 18.6], ["M9", 219.5, 22.6], ["M9", 219.5, 26.6], ["M9", 219.5, 30.6],
    ["M9", 219.5, 34.6], ["M9", 224.7, 18.6], ["M9", 224.7, 22.6], ["M9", 224.7, 26.6],
    ["M9", 224.7, 30.6], ["M9", 224.7, 34.6], ["M9", 229.9, 18.6], ["M9", 229.9, 22.6],
    ["M9", 229.9, 26.6], ["M9", 229.9, 30.6], ["M9", 229.9, 34.6],
]
sources.VSS = [
    ["M9",  45.3, 18.6], ["M9",  45.3, 22.6], ["M9",  45.3, 26.6], ["M9",  45.3, 30.6],
    ["M9",  45.3, 34.6], ["M9",  50.5, 18.6], ["M9",  50.5, 22.6], ["M9",  50.5, 26.6],
    ["M9",  50.5, 30.6], ["M9",  50.5, 34.6], ["M9",  55.7, 18.6], ["M9",  55.7, 22.6],
    ["M9",  55.7, 26.6], ["M9",  55.7, 30.6], ["M9",  55.7, 34.6], ["M9",  92.1, 18.6],
    ["M9",  92.1, 22.6], ["M9",  92.1, 26.6], ["M9",  92.1, 30.6], ["M9",  92.1, 34.6],
    ["M9",  97.3, 18.6], ["M9",  97.3, 22.6], ["M9",  97.3, 26.6], ["M9",  97.3, 30.6],
    ["M9",  97.3, 34.6], ["M9", 102.5, 18.6], ["M9", 102.5, 22.6], ["M9", 102.5, 26.6],
    ["M9", 102.5, 30.6], ["M9", 102.5, 34.6], ["M9", 107.7, 18.6], ["M9", 107.7, 22.6],
    ["M9", 107.7, 26.6], ["M9", 107.7, 30.6], ["M9", 107.7, 34.6], ["M9", 144.1, 18.6],
    ["M9", 144.1, 22.6], ["M9", 144.1, 26.6], ["M9", 144.1, 30.6], ["M9", 144.1, 34.6],
    ["M9", 149.3, 18.6], ["M9", 149.3, 22.6], ["M9", 149.3, 26.6], ["M9", 149.3, 30.6],
    ["M9", 149.3, 34.6], ["M9", 154.5, 18.6], ["M9", 154.5, 22.6], ["M9", 154.5, 26.6],
    ["M9", 154.5, 30.6], ["M9", 154.5, 34.6], ["M9", 196.1, 18.6], ["M9", 196.1, 22.6],
    ["M9", 196.1, 26.6], ["M9", 196.1, 30.6], ["M9", 196.1, 34.6], ["M9", 201.3, 18.6],
    ["M9", 201.3, 22.6], ["M9", 201.3, 26.6], ["M9", 201.3, 30.6], ["M9", 201.3, 34.6],
    ["M9", 206.5, 18.6], ["M9", 206.5, 22.6], ["M9", 206.5, 26.6], ["M9", 206.5, 30.6],
    ["M9", 206.5, 34.6], ["M9", 242.9, 18.6], ["M9", 242.9, 22.6], ["M9", 242.9, 26.6],
    ["M9", 242.9, 30.6], ["M9", 242.9, 34.6], ["M9", 248.1, 18.6], ["M9", 248.1, 22.6],
    ["M9", 248.1, 26.6], ["M9", 248.1, 30.6], ["M9", 248.1, 34.6], ["M9", 253.3, 18.6],
    ["M9", 253.3, 22.6], ["M9", 253.3, 26.6], ["M9", 253.3, 30.6], ["M9", 253.3, 34.6],
]
