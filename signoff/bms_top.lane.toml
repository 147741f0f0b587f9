# The lane at 12 hypotheses per pass, hardened, as the top takes it.
[[macro]]
name = "bms_lane"
lef = "build/bms_lane/final/bms_lane.lef"
gds = "build/bms_lane/final/bms_lane.gds"
lib = { slow = "build/bms_lane/final/bms_lane_SS.lib", typical = "build/bms_lane/final/bms_lane_TT.lib", fast = "build/bms_lane/final/bms_lane_FF.lib" }
