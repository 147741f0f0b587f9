# CLOCKS
create_clock -name clk_core -period 813.8 [get_ports clk_core]

# The divided clocks start at the buffer behind each divider flop, since a clock on the flop's own output
# stops the tree builder. The buffers are found by instance name, whatever the hierarchy separator.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [get_pins -hierarchical *u_div2_buf/Y]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 [get_pins -hierarchical *u_div4_buf/Y]

set_clock_uncertainty -setup 24.42 [get_clocks clk_core]
set_clock_uncertainty -setup 48.83 [get_clocks clk_div2]
set_clock_uncertainty -setup 97.66 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_div2 clk_div4}]

# TEST PINS
# Functional mode keeps the clock muxes on the functional clocks and the scan flops and clock gates
# on their data inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]
set div2 [at_mean_arrival clk_div2]
set div4 [at_mean_arrival clk_div4]

# RE BUS
set_input_delay {*}$div2 -max 1058 [get_ports re_*]
set_input_delay {*}$div2 -min 0 [get_ports re_*]

# AXI4-LITE
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
    s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
    s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$div2 -max 813.8 $axil_inputs
set_input_delay {*}$div2 -min 0 $axil_inputs
set_output_delay {*}$div2 -max 813.8 $axil_outputs
set_output_delay {*}$div2 -min 0 $axil_outputs

# INTERRUPT
set_output_delay {*}$div2 -max 813.8 [get_ports irq]
set_output_delay {*}$div2 -min 0 [get_ports irq]

# REPORT STREAM
set_input_delay {*}$div4 -max 1464.84 [get_ports m_axis_tready]
set_input_delay {*}$div4 -min 0 [get_ports m_axis_tready]
set_output_delay {*}$div4 -max 1464.84 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$div4 -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]

# DIVIDER SYNC
# div_sync ends at the divider flops on their early branch and at the core domain's copy of the phase
# and the phase-moved bit on the balanced tree. Both groups take the pulse on the same edge only if the
# pin changes between the mean clk_core arrival and 81.38 ps after it, so these two delays are the window
# the chip must meet. An early launch near the chip's clock root is not allowed, since it would load the
# phase copy a core cycle ahead of the dividers.
set_input_delay {*}$core -max 81.38 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]

# RESETS
# The reset pins are asynchronous and feed the first flop of their two-flop synchronizers. The bound keeps
# that wire inside one core period, so the synchronizer and not the wire decides when a domain sees a
# change. Hold is cut because the second flop absorbs a change that arrives too early.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]

# SCAN
# The chains hold still in functional mode, but the scan flops check their scan inputs in every mode, so
# the scan pins get an ordinary core budget.
set_input_delay {*}$core -max 406.9 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 406.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
