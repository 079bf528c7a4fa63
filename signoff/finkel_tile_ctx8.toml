# The derivative at context depth 8, with the base design's port budgets and modes.
include = ["signoff/finkel_tile_ctx8.limits.toml", "signoff/tile_modes.toml", "signoff/power_$workload.toml"]
design = "designs/finkel_tile_ctx8.json"
name = "finkel_tile_ctx8$variant"

# IR WORKLOADS
# The base run takes its power from the bench's workload run. The shift
# workload is the variant -D variant=-scan_shift -D workload=scan_shift.
[vars]
variant = ""
workload = "workload"

[files]
synth = "build/ctx8/tile/synth/finkel_tile.v"
def = "build/ctx8/tile/final/finkel_tile.def"
gds = "build/ctx8/tile/final/finkel_tile.gds"
