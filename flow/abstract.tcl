source $::env(FLOW_DIR)/open.tcl

# VIEWS
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
