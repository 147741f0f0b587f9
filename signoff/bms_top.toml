# The top at 12 hypotheses per pass, from the patched sources, which make sources writes to
# build/src with this design description.
include = ["signoff/bms_top.limits.toml", "signoff/bms_top.common.toml", "signoff/bms_top.lane.toml"]
design = "build/bms_top.json"
patience = 3

[files]
synth = "build/bms_top/synth/bms_top.v"
def = "build/bms_top/final/bms_top.def"
gds = "build/bms_top/final/bms_top.gds"
