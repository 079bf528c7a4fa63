# Metal-only change of the derivative's tile, built by make ctx8-eco-tile-proof from its released tile.
# Modes, ports and settings are those of signoff/finkel_tile_ctx8.toml, from the same shared file.
include = ["signoff/finkel_tile_ctx8.limits.toml", "signoff/tile_modes.toml", "signoff/power_$workload.toml"]
design = "designs/finkel_tile_ctx8.json"
name = "finkel_tile_ctx8_eco"

[vars]
workload = "workload"

# The edit keeps the logic, so the synthesized netlist stays the reference.
[files]
synth = "build/ctx8/tile/synth/finkel_tile.v"
def = "build/ctx8/eco/tile/final/finkel_tile.def"
gds = "build/ctx8/eco/tile/final/finkel_tile.gds"

# FROZEN BASE
# As for the base design's tile: the router uses M2 to M5, and every new pin access puts a VIA12 with its
# M1 enclosure on the cell's pin, so only the supply layers above M5 are held.
[frozen]
start = "build/ctx8/eco/tile/start/finkel_tile.def"
keep = ["logic", "ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7"]
reason = "a metal-only change on the spare cells of the derivative's released tile"
