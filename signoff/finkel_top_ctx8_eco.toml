# Metal-only change of the derivative's top, built by make ctx8-eco-top-proof from its released top on its
# released tile's views. Modes, ports, macros and settings are those of signoff/finkel_top_ctx8.toml.
include = ["signoff/finkel_top_ctx8.limits.toml", "signoff/top_modes.toml", "signoff/finkel_top_ctx8.power.toml",
  "signoff/power_$workload.toml"]
design = "designs/finkel_top_ctx8.json"
name = "finkel_top_ctx8_eco"

[vars]
workload = "workload"

# The edit keeps the logic, so the synthesized netlist stays the reference.
[files]
synth = "build/ctx8/top/synth/finkel_top.v"
def = "build/ctx8/eco/top/final/finkel_top.def"
gds = "build/ctx8/eco/top/final/finkel_top.gds"

# FROZEN BASE
# As for the base design's top: the router uses M2 to M7, so only the supply mesh above M7 is held.
[frozen]
start = "build/ctx8/eco/top/start/finkel_top.def"
keep = ["logic", "ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of the derivative's released top"

[[macro]]
name = "finkel_tile"
lef = "build/ctx8/tile/views/finkel_tile.lef"
gds = "build/ctx8/tile/views/finkel_tile.gds"
lib = { slow = "build/ctx8/tile/views/finkel_tile_ss.lib", typical = "build/ctx8/tile/views/finkel_tile_tt.lib", fast = "build/ctx8/tile/views/finkel_tile_ff.lib" }
