# MODES
[[mode]]
name = "func"
sdc = ["constraints/bms_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bms_top.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# MACROS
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

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by the two-flop synchronizer of its own domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added by the scan stitching"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every report beat is whole, so tkeep is always 8'hFF, and the slave answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit words at word-aligned addresses, and the protection type changes no access"

[[timing.offset]]
name = ["u_clock_reset.u_clock_div.div2_q*", "u_clock_reset.u_clock_div.div4_q*"]
reason = "the divider flops take div_sync and stand beside the clk_core pin on a branch of their own, about 360 ps ahead of the balanced tree at SS, so that the divided roots start early enough for the divided trees to meet the core tree at the exchanging flops"

[[timing.offset]]
name = ["u_re_capture.*"]
reason = "the RE capture flops take a clk_div2 branch of their own, at 390 +/- 30 ps at SS against the common target of about 420 ps, since the FFT block balances its launch to that window"
