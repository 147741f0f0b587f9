# Top of the derivative at 16 hypotheses per pass. The same bars as the released top;
# the sweep is held to the 16,384 core cycles that the requirements give at 16 hypotheses.
# The outline goal is the derivative's outline at its first synthesis.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.02442]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.04883]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.010, 0.09766]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 1.058]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_hypotheses"
min = 16
max = 16

[[goal]]
figure = "bench_sweep_cycles"
max = 16384

[[goal]]
figure = "sweep_hypotheses"
value = "bench_sweep_passes * bench_hypotheses"
min = 1024

[[goal]]
figure = "sweep_cycles_per_pass"
value = "bench_sweep_cycles / bench_sweep_passes"
max = 256

# Outline at RTL freeze: 552.096 x 275.940 um, the 2:1 rectangle around two rows of four lanes and the spine
[[goal]]
figure = "die_area_um2"
max = 152346
