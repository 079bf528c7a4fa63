# Metal-only change of the top, built by make eco-top-proof from the released top on the released
# tile's views. Modes, ports, macros and settings are those of signoff/finkel_top.toml.
include = ["signoff/finkel_top.limits.toml", "signoff/top_modes.toml", "signoff/finkel_top.power.toml",
  "signoff/power_$workload.toml"]
name = "finkel_top_eco"

[vars]
workload = "workload"
design = "design.json"

# The edit keeps the logic, so the synthesized netlist stays the reference.
[files]
synth = "build/top/synth/finkel_top.v"
def = "build/eco/top/final/finkel_top.def"
gds = "build/eco/top/final/finkel_top.gds"

# FROZEN BASE
# Only spare cells may be wired in, so cells, places, fill, pins and outline stay as they are, and the
# clock tree too, since no edit may reach a clock net. The netlist is not kept, because wiring a spare
# changes its connections. The router uses M2 to M7 and may move wires there, and every new pin access
# puts a VIA12 with its M1 enclosure on the cell's pin, so only the supply mesh above M7 is held.
[frozen]
start = "build/eco/top/start/finkel_top.def"
keep = ["logic", "ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of the released top"

[[macro]]
name = "finkel_tile"
lef = "build/tile/views/finkel_tile.lef"
gds = "build/tile/views/finkel_tile.gds"
lib = { slow = "build/tile/views/finkel_tile_ss.lib", typical = "build/tile/views/finkel_tile_tt.lib", fast = "build/tile/views/finkel_tile_ff.lib" }
