# Metal-only change of the tile, built by make eco-tile-proof from the released tile. Modes, ports and
# settings are those of signoff/finkel_tile.toml, from the same shared file.
include = ["signoff/finkel_tile.limits.toml", "signoff/tile_modes.toml", "signoff/power_$workload.toml"]
design = "designs/finkel_tile.json"
name = "finkel_tile_eco"

[vars]
workload = "workload"

# The edit keeps the logic, so the synthesized netlist stays the reference.
[files]
synth = "build/tile/synth/finkel_tile.v"
def = "build/eco/tile/final/finkel_tile.def"
gds = "build/eco/tile/final/finkel_tile.gds"

# FROZEN BASE
# Only spare cells may be wired in, so cells, places, fill, pins and outline stay as they are, and the
# clock tree too, since no edit may reach a clock net. The netlist is not kept, because wiring a spare
# changes its connections. The router uses M2 to M5 and may move wires there, and every new pin access
# puts a VIA12 with its M1 enclosure on the cell's pin, so only the supply layers above M5 are held.
[frozen]
start = "build/eco/tile/start/finkel_tile.def"
keep = ["logic", "ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7"]
reason = "a metal-only change on the spare cells of the released tile"
