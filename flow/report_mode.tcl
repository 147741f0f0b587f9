source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORTS
estimate_parasitics -placement
set report_name summary_$::env(FLOW_MODE)
source $::env(FLOW_DIR)/report.tcl
