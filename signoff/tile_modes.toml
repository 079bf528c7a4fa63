# TILE PORT BUDGETS
# The plan gives the tile half a period on every input and 60% of a period
# to its link outputs, so the spine keeps 40% on either side of its hop
# registers. Scan ports take the top's 4 ns against their phase.
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
reason = "scan chains are stitched after placement and again after the clock tree, and the RTL ties scan_out low"
