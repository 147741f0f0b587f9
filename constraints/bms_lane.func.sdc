# CLOCKS
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 24.42 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST PINS
# Functional mode keeps the scan flops and clock gates on their data inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]

# CAPTURE MEMORY
# The read data comes straight from the capture SRAM at the top: 218 ps clock to output, 240 ps with the
# macro derate, and the rest for the route over the channel and for the SRAM's clock landing late.
set_input_delay {*}$core -max 520 [get_ports cap_rdata*]
set_input_delay {*}$core -min 0 [get_ports cap_rdata*]

# The read address and enable pass the port mux at the top and meet the SRAM's 55 ps setup.
set_output_delay {*}$core -max 450 [get_ports {cap_raddr* cap_ren}]
set_output_delay {*}$core -min 0 [get_ports {cap_raddr* cap_ren}]

# CONFIGURATION, RESET AND RESULTS
# These ports meet registers at the top, so the core period is split evenly across the channel.
set_input_delay {*}$core -max 406.9 [get_ports {rst_n cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n cfg_*}]
set_output_delay {*}$core -max 406.9 [get_ports {nrg_* est_* status*}]
set_output_delay {*}$core -min 0 [get_ports {nrg_* est_* status*}]

# SCAN
# The chains hold still in functional mode, but the scan flops check their scan inputs in every mode, so
# the scan pins get an ordinary core budget.
set_input_delay {*}$core -max 406.9 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 406.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
