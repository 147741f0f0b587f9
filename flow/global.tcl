source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK ROOTS
if {[info exists clock_root_cells]} {
  source $::env(FLOW_DIR)/clock_roots.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN STITCH
source $::env(FLOW_DIR)/scan_stitch.tcl

# CHECKS
source $::env(FLOW_DIR)/checks.tcl

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells $tap_cell $stage_dir/$level.v
