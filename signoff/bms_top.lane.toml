# The lane of the release at 12 hypotheses per pass, hardened, as the release's top and the
# revision 2 ECO's top take it.
[[macro]]
name = "bms_lane"
lef = "build/bms_lane/final/bms_lane.lef"
gds = "build/bms_lane/final/bms_lane.gds"
lib = { slow = "build/bms_lane/final/bms_lane_SS.lib", typical = "build/bms_lane/final/bms_lane_TT.lib", fast = "build/bms_lane/final/bms_lane_FF.lib" }
