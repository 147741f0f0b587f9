source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# ANTENNAS
check_antennas -report_file $stage_dir/antenna.rpt

# RESULTS
# Extraction drops the router's patches, so the layout is written first.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
set report_name summary
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
