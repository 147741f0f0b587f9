# Lane partition of the derivative at 16 hypotheses per pass. The same bars as the
# released lane; the outline goal is the derivative's outline at its first synthesis.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.02442]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: 118.800 x 80.460 um, from 58% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 9559
