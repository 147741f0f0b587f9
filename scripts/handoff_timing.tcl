set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(HANDOFF_REPORT_DIR)

# INPUTS
# Everything but the cell and SRAM libraries comes from the hand-off folder, which is the working
# folder. The flat view reads the lanes as netlists with their SPEF, the top view as their Liberty
# views, as sign-off times the top.
# The sequential cells are read from the copy whose clock gates pass the clock with scan enable
# held at 1 (scripts/icg_liberty.py); the rest from the kit.
proc library_dir {group} {
  if {$group eq "SEQ"} {
    if {![info exists ::env(ICG_LIBERTY_DIR)]} {
      error "ICG_LIBERTY_DIR is not set: the sequential cells' corrected Liberty is needed"
    }
    return $::env(ICG_LIBERTY_DIR)
  }
  return $::env(PLATFORM_DIR)/lib/NLDM
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [lindex [lsort [glob -nocomplain [library_dir $group]/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
set netlists bms_top.v
set lane_spef ""
if {$view eq "flat"} {
  set netlists [list bms_lane.v bms_top.v]
  set lane_spef bms_lane_$corner.spef
} elseif {$view eq "top"} {
  lappend libraries bms_lane_$corner.lib
} else {
  error "unknown view '$view', expected flat or top"
}
set top_spef bms_top_$corner.spef
set sdc bms_top.$mode.$corner.sdc
foreach path [concat $libraries $netlists $top_spef $lane_spef $sdc] {
  if {$path eq "" || ![file readable $path]} {
    error "missing input for $view $mode $corner: '$path'"
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design bms_top

read_spef $top_spef
if {$view eq "flat"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane_$lane $lane_spef
  }
}

# CONSTRAINTS
read_sdc $sdc
file mkdir $report_dir
set tag ${view}_${mode}_$corner
report_parasitic_annotation
write_sdc -no_timestamp $report_dir/read_$tag.sdc

# PATHS
set paths $report_dir/paths_$tag.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# SUMMARY
# A session that times nothing reports no slack at all, and fails here.
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_worst $hold_worst] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no timed path in $view $mode $corner (worst slack '$value')"
  }
}
set line [format "%-5s %-5s %-2s  setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f ps" \
  $view $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns]
set summary [open $report_dir/summary_$tag.rpt w]
puts $summary $line
close $summary
puts $line
