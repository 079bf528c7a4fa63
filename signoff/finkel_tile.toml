# Port budgets, modes and scan insertion are in tile_modes.toml, which the derivative shares.
include = ["signoff/finkel_tile.limits.toml", "signoff/tile_modes.toml", "signoff/power_$workload.toml"]
design = "designs/finkel_tile.json"
name = "finkel_tile$variant"

# IR WORKLOADS
# The base run takes its power from the bench's workload run. The shift
# workload is the variant -D variant=-scan_shift -D workload=scan_shift.
[vars]
variant = ""
workload = "workload"

[files]
synth = "build/tile/synth/finkel_tile.v"
def = "build/tile/final/finkel_tile.def"
gds = "build/tile/final/finkel_tile.gds"
