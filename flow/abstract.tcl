source $::env(FLOW_DIR)/open.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${level}_$corner.spef
read_spef $stage_dir/${level}_$corner.spef

# VIEWS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
