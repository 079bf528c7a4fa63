kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_ph"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 4755.5
