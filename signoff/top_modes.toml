# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the streams and AXI4-Lite in func and the scan
# ports in shift and capture. In the other modes those ports are static or
# ignored, and they take the budgets below so that every port stays timed.
[[timing.port]]
name = "clk_axi_en"
modes = ["func"]
input_pct = [0, 50]

# In func scan_en is 0 and scan_in reaches only scan-data inputs, which then
# ignore it, so the port is held like a static input.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "clk_axi_en"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/finkel_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/finkel_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/finkel_top.capture.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and again after the clock tree, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage_n"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axil_n"]
to = ["u_axi_reset_sync.stage_n"]
reason = "asynchronous AXI4-Lite reset into its two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned, so the two low address bits select nothing"
