source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
estimate_parasitics -placement
repair_design
set_opt_config -limit_sizing_leakage $repair_leakage_limit
if {$repair_vt_swap} {
  repair_timing -setup -setup_margin $repair_setup_margin
} else {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_name summary
source $::env(FLOW_DIR)/report.tcl

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells $tap_cell $stage_dir/$level.v
