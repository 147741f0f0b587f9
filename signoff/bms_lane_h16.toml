# The derivative's lane at 16 hypotheses per pass, from the patched sources with the generated
# package, which make h16-sources writes to build/h16/src with this design description.
include = ["signoff/bms_lane_h16.limits.toml", "signoff/bms_lane.common.toml"]
design = "build/h16/bms_lane_h16.json"

[files]
synth = "build/h16/bms_lane/synth/bms_lane.v"
def = "build/h16/bms_lane/final/bms_lane.def"
gds = "build/h16/bms_lane/final/bms_lane.gds"

# Lane-level testbench for field writes amid bus noise, a clip in each correlator's I and Q, and resets.
[[extra_bench]]
top = "lane_h16_tb"
files = ["tests/lane_h16_tb.sv"]
plusargs = ["+test=fields", "+test=clip_i", "+test=clip_q", "+test=reset"]
