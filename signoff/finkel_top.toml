# The bump feed points are written by flow/top/power_sources.tcl (make top-power-sources).
# Port budgets, modes, crossings and the SRAM are in top_modes.toml, which the derivative shares.
include = ["signoff/finkel_top.limits.toml", "signoff/top_modes.toml", "signoff/finkel_top.power.toml",
  "signoff/power_$workload.toml"]
design = "design.json"
name = "finkel_top$variant"

# IR WORKLOADS
# The base run takes its power from the bench's workload run. The shift
# workload is the variant -D variant=-scan_shift -D workload=scan_shift.
[vars]
variant = ""
workload = "workload"

[files]
synth = "build/top/synth/finkel_top.v"
def = "build/top/final/finkel_top.def"
gds = "build/top/final/finkel_top.gds"

[[macro]]
name = "finkel_tile"
lef = "build/tile/views/finkel_tile.lef"
gds = "build/tile/views/finkel_tile.gds"
lib = { slow = "build/tile/views/finkel_tile_ss.lib", typical = "build/tile/views/finkel_tile_tt.lib", fast = "build/tile/views/finkel_tile_ff.lib" }
