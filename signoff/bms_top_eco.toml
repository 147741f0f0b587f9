include = ["signoff/bms_top.limits.toml", "signoff/bms_top.common.toml", "signoff/bms_top.lane.toml",
           "signoff/bms_top_eco.frozen.toml"]
name = "bms_top_eco"
design = "build/eco/bms_top_eco.json"
patience = 3

# Revision 2 of the register map, brought into the routed top of release 1.1
# as a functional ECO. The patched sources and their netlist live in
# build/eco, which make builds from eco/rev2.patch.
[files]
synth = "build/eco/bms_top/synth/bms_top.v"
def = "build/eco/bms_top/eco/bms_top.def"
gds = "build/eco/bms_top/eco/bms_top.gds"

# FROZEN LAYOUT
[frozen]
start = "build/bms_top/final/bms_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change is a functional ECO on the routed top of release 1.1: its pins, outline, placement and clock tree stay, and only the new logic is placed in free sites"

# GOALS OF THE ECO
# The clock tree and the hold margin of release 1.1 must not get worse: its worst clock slew at TT
# was 59.121 ps and its hold slack at FF 2.471 ps (run r12). Setup must stay met. No released cell
# may move.
[[goal]]
figure = "clock_slew_ps"
max = 59.121

[[goal]]
figure = "hold_slack_ns"
min = 0.002471

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_added"
max = 1200
