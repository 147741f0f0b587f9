set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# RVT comes first, so it gives the units, the flops and the tie cells.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro_lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef $env(SYNTH_MACRO_LEFS) {
  read_lef $macro_lef
}
source $platform/setRC.tcl

# CELL CHOICE
# Flops without a scan twin are barred, so that every register can become an
# SDFH or SDFL after the floorplan. Clock gates and scan flops come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# A higher price on leaky twins keeps the SLVT share under its cap.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# DESIGN
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$env(SYNTH_RTL)
link_design $top

# Wrapper cells carry the clock tree roots and generated clock sources, which
# the constraints name by instance.
set wrapper_cells [get_cells -quiet {*u_icg *u_mux *u_select_inv *u_div2_buf *u_div4_buf}]
if {[llength $wrapper_cells] > 0} {
  set_dont_touch $wrapper_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist -flat $out_dir/$top.v
