# CLOCKS
# The top puts scan_clk on the lane's clock pin in shift.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST PINS
# In shift every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT REFERENCES
# Port delays count from each clock's mean arrival at its registers, which at_mean_arrival finds once the
# tree is built, so it comes after the clocks, case analysis, drivers and loads.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The scan flops keep their data-pin checks under case analysis, so the other ports are timed on
# scan_clk too.
set_input_delay {*}$scan -max 5000 [get_ports {rst_n cap_rdata* cfg_*}]
set_input_delay {*}$scan -min 0 [get_ports {rst_n cap_rdata* cfg_*}]
set_output_delay {*}$scan -max 5000 [get_ports {cap_raddr* cap_ren nrg_* est_* status*}]
set_output_delay {*}$scan -min 0 [get_ports {cap_raddr* cap_ren nrg_* est_* status*}]
