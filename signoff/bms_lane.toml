include = ["signoff/bms_lane.limits.toml", "signoff/bms_lane.common.toml"]
design = "designs/bms_lane.json"

[files]
synth = "build/bms_lane/synth/bms_lane.v"
def = "build/bms_lane/final/bms_lane.def"
gds = "build/bms_lane/final/bms_lane.gds"
