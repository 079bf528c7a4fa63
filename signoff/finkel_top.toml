# The bump feed points are written by flow/top/power_sources.tcl (make top-power-sources).
include = ["signoff/finkel_top.limits.toml", "signoff/finkel_top.power.toml"]
design = "design.json"

[files]
synth = "build/top/synth/finkel_top.v"
def = "build/top/final/finkel_top.def"
gds = "build/top/final/finkel_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/finkel_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/finkel_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/finkel_top.capture.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "finkel_tile"
lef = "build/tile/views/finkel_tile.lef"
gds = "build/tile/views/finkel_tile.gds"
lib = { slow = "build/tile/views/finkel_tile_ss.lib", typical = "build/tile/views/finkel_tile_tt.lib", fast = "build/tile/views/finkel_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
