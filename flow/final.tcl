source $::env(FLOW_DIR)/open.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$level.v
