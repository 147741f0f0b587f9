# The lane at 12 hypotheses per pass, from the patched sources, which make sources writes to
# build/src with this design description.
include = ["signoff/bms_lane.limits.toml", "signoff/bms_lane.common.toml"]
design = "build/bms_lane.json"

[files]
synth = "build/bms_lane/synth/bms_lane.v"
def = "build/bms_lane/final/bms_lane.def"
gds = "build/bms_lane/final/bms_lane.gds"
