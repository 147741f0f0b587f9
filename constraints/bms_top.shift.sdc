# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST PINS
# In shift the clock muxes put scan_clk on all three trees and bypass the reset synchronizers, and every
# scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds clk_core low while it shifts. Only the two divider flops, which are on no chain, still
# see it, and they keep their state.
set_case_analysis 0 [get_ports clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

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
# The tester drives and strobes every other pin on scan_clk too. The scan flops keep their data-pin checks
# under case analysis, so these inputs still reach timed endpoints. With the synchronizers bypassed, the
# reset pins act as synchronous resets of the scan_clk domain.
set tester_inputs [get_ports {re_* s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata*
    s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready m_axis_tready
    div_sync rst_core_n rst_div2_n rst_div4_n}]
set tester_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
    s_axil_rvalid s_axil_rdata* s_axil_rresp* irq m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$scan -max 5000 $tester_inputs
set_input_delay {*}$scan -min 0 $tester_inputs
set_output_delay {*}$scan -max 5000 $tester_outputs
set_output_delay {*}$scan -min 0 $tester_outputs
