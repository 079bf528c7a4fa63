# The bump feed points are written by flow/top/power_sources.tcl (make ctx8-top-power-sources).
# The derivative at context depth 8, with the base design's port budgets, modes and crossings.
include = ["signoff/finkel_top_ctx8.limits.toml", "signoff/top_modes.toml", "signoff/finkel_top_ctx8.power.toml",
  "signoff/power_$workload.toml"]
design = "designs/finkel_top_ctx8.json"
name = "finkel_top_ctx8$variant"

# IR WORKLOADS
# The base run takes its power from the bench's workload run. The shift
# workload is the variant -D variant=-scan_shift -D workload=scan_shift.
[vars]
variant = ""
workload = "workload"

[files]
synth = "build/ctx8/top/synth/finkel_top.v"
def = "build/ctx8/top/final/finkel_top.def"
gds = "build/ctx8/top/final/finkel_top.gds"

[[macro]]
name = "finkel_tile"
lef = "build/ctx8/tile/views/finkel_tile.lef"
gds = "build/ctx8/tile/views/finkel_tile.gds"
lib = { slow = "build/ctx8/tile/views/finkel_tile_ss.lib", typical = "build/ctx8/tile/views/finkel_tile_tt.lib", fast = "build/ctx8/tile/views/finkel_tile_ff.lib" }
