include = ["signoff/bms_top.limits.toml", "signoff/bms_top.common.toml", "signoff/bms_top.lane.toml"]
design = "designs/bms_top.json"
patience = 3

[files]
synth = "build/bms_top/synth/bms_top.v"
def = "build/bms_top/final/bms_top.def"
gds = "build/bms_top/final/bms_top.gds"
