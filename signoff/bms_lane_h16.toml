# The derivative's lane at 16 hypotheses per pass, from the revision 2 sources with the generated
# package, which make h16-sources writes to build/h16/src with this design description.
include = ["signoff/bms_lane_h16.limits.toml", "signoff/bms_lane.common.toml"]
design = "build/h16/bms_lane_h16.json"

[files]
synth = "build/h16/bms_lane/synth/bms_lane.v"
def = "build/h16/bms_lane/final/bms_lane.def"
gds = "build/h16/bms_lane/final/bms_lane.gds"
