# What the lane's sign-off configurations share: the release's lane at 12 hypotheses per pass
# and the derivative's at 16 have the same modes, port budgets, macros and scan.
# MODES
[[mode]]
name = "func"
sdc = ["constraints/bms_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bms_lane.shift.sdc"]

# PORT BUDGETS
# The capture SRAM at the top drives cap_rdata and takes cap_raddr and cap_ren, so those two budgets
# follow the macro's timing. The other ports meet registers at the top.
[[timing.port]]
name = "cap_rdata*"
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["cap_raddr*", "cap_ren"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rst_n", "cfg_*", "scan_in*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["nrg_*", "est_*", "status*", "scan_out*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
# The capture and hypothesis SRAMs stand in the top's part of the bench.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains by placement"

[[allow]]
what = "unread_input"
names = ["cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]",
         "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]",
         "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]",
         "scan_mode"]
reason = "no lane configuration field reaches above bit 13, and scan_mode has no use inside the lane, whose clock and resets are muxed at the top; the port keeps the width and the scan interface of the lane's port list"
