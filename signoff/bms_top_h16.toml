# The derivative's top at 16 hypotheses per pass, from the patched sources with the generated
# package, which make h16-sources writes to build/h16/src with this design description. Its lane is
# the derivative's, hardened in build/h16.
include = ["signoff/bms_top_h16.limits.toml", "signoff/bms_top.common.toml"]
design = "build/h16/bms_top_h16.json"
patience = 3

[files]
synth = "build/h16/bms_top/synth/bms_top.v"
def = "build/h16/bms_top/final/bms_top.def"
gds = "build/h16/bms_top/final/bms_top.gds"

[[macro]]
name = "bms_lane"
lef = "build/h16/bms_lane/final/bms_lane.lef"
gds = "build/h16/bms_lane/final/bms_lane.gds"
lib = { slow = "build/h16/bms_lane/final/bms_lane_SS.lib", typical = "build/h16/bms_lane/final/bms_lane_TT.lib", fast = "build/h16/bms_lane/final/bms_lane_FF.lib" }
report = "build/signoff/bms_lane_h16/report.json"

# MARGINS
# The release's top signed off 0.9 ps under the clock slew bar at TT and 2.5 ps over the hold bar at
# FF. The derivative plans margin in, by the SRAMs' own leaf buffers and a hold repair that keeps 14 ps.
[[goal]]
figure = "clock_slew_ps"
max = 57.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
