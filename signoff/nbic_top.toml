# nbic_top as laid out: eight hardened tiles, seven SRAMs and the shared logic
include = "signoff/nbic_top.limits.toml"
design = "designs/nbic_top.json"
patience = 2

[files]
synth = "build/nbic_top/synth.v"
def = "build/nbic_top/finish.def"
gds = "build/nbic_top/finish.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/nbic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbic_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nbic_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nbic_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/nbic_top_tap.sdc"]

# SRAMs, with the project's models in place of the shipped ones
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The hardened tile
[[macro]]
name = "nbic_tile"
lef = "build/nbic_tile/views/nbic_tile.lef"
gds = "build/nbic_tile/finish.gds"
lib = { slow = "build/nbic_tile/views/nbic_tile_slow.lib", typical = "build/nbic_tile/views/nbic_tile_typical.lib", fast = "build/nbic_tile/views/nbic_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in during layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets in step with core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP registers directly and is applied and released with TCK stopped"

# Bridge between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ahb.xfer_req*"]
reason = "request of the four-phase handshake into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ahb.xfer_tag*", "u_bridge_ahb.xfer_write*", "u_bridge_ahb.xfer_addr*", "u_bridge_ahb.xfer_wdata*"]
reason = "held from before the request rises until the acknowledge has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.xfer_ack*", "u_bridge_core.core_quiet*", "u_core_reset_sync.second_stage*"]
to = ["u_bridge_ahb.u_status_sync.*"]
reason = "acknowledge, quiet status and core reset back into the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.xfer_ack_tag*", "u_bridge_core.xfer_error*", "u_bridge_core.xfer_rdata*"]
reason = "held while the acknowledge is high"

# Memory BIST between the test and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run*"]
reason = "start of the March engines into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.*u_march.done*"]
reason = "end of each March engine into the TAP clock"

[[crossing]]
scheme = "other"
from = ["u_mbist_ctrl.*u_march.pass*", "u_mbist_ctrl.*u_march.fail*"]
reason = "pass, fail and the failing address are settled before done rises and hold until the next start"

# Budgets in the modes that the specification leaves open
[[timing.port]]
name = ["din*"]
modes = ["shift"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["dout*"]
modes = ["shift"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["core_rst_n", "ahb_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.10]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
