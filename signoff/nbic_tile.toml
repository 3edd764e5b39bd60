# nbic_tile as hardened once and placed eight times
include = "signoff/nbic_tile.limits.toml"
design = "designs/nbic_tile.json"

[files]
synth = "build/nbic_tile/synth.v"
def = "build/nbic_tile/finish.def"
gds = "build/nbic_tile/finish.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/nbic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbic_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nbic_tile_capture.sdc"]

# Port budgets taken from the top, as doc/constraints.rst derives them
[[timing.port]]
name = ["din*"]
input_ns = [-0.02, 0.35]

[[timing.port]]
name = ["dout*"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ctl_req", "ctl_write", "ctl_addr*", "ctl_wdata*"]
input_ns = [-0.02, 0.50]

[[timing.port]]
name = ["ctl_rdata*", "ctl_ack"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [-0.02, 0.30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.02, 5.15]
output_ns = [0.0, 5.15]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [-0.02, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [-0.02, 0.40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, put in by the scan stitching where a chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no asynchronous reset or divided clock for test mode to bypass, and keeps the port so that every chain's tile has the port list of the plan"

# Release 1.1: power at the sign-off workload 10% below release 1.0's 25.18 mW
[[goal]]
figure = "power_mw"
max = 22.6
