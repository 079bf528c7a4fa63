include = "signoff/finkel_tile.limits.toml"
design = "designs/finkel_tile.json"

[files]
synth = "build/tile/synth/finkel_tile.v"
def = "build/tile/final/finkel_tile.def"
gds = "build/tile/final/finkel_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/finkel_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/finkel_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/finkel_tile.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
