set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set platform $::env(PLATFORM_DIR)
set lane_dir $::env(TIMING_LANE_DIR)
set top_dir $::env(TIMING_TOP_DIR)
set top_spef $::env(TIMING_TOP_SPEF)
set report_dir $::env(TIMING_REPORT_DIR)
set sdc constraints/bms_top.$mode.sdc

# INPUTS
set lane_netlist $lane_dir/bms_lane.v
set lane_spef $lane_dir/bms_lane_$corner.spef
set top_netlist $top_dir/bms_top.v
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
foreach path [concat $libraries $lane_netlist $lane_spef $top_netlist $top_spef $sdc] {
  if {$path eq "" || ![file readable $path]} {
    error "missing input for $mode $corner: '$path'"
  }
}

# LIBRARIES
foreach library $libraries {
  read_liberty $library
}

# DESIGN
# The lane is read as its routed netlist, never as its Liberty view, so that paths through the lane
# boundary see the lane's own tree and wires.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bms_top

# PARASITICS
read_spef $top_spef
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane_$lane $lane_spef
}

# CONSTRAINTS
# The port references are found from the clock arrivals when the SDC is read, so it comes after the
# parasitics, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
file mkdir $report_dir
report_parasitic_annotation -report_unannotated > $report_dir/annotation_${mode}_$corner.rpt

# PATHS
set paths $report_dir/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# WORST PATHS
# One line a path, with the classes that bear on it: a port, an SRAM read or write, the lane
# boundary, or a launch and capture on different clocks.
proc path_classes {path_end} {
  set classes {}
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  foreach {pin role} [list $start read $end write] {
    if {[get_property $pin is_port]} {
      lappend classes port
    } elseif {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend classes "SRAM $role"
    }
  }
  regexp {^(u_lane_\d+)/} [get_full_name $start] -> start_lane
  regexp {^(u_lane_\d+)/} [get_full_name $end] -> end_lane
  if {[info exists start_lane] != [info exists end_lane]
      || ([info exists start_lane] && $start_lane ne $end_lane)} {
    lappend classes "lane boundary"
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    lappend classes "[get_name $start_clock] to [get_name $end_clock]"
  }
  if {$classes eq {}} {
    set classes [list "within one clock"]
  }
  return [join $classes ", "]
}

set worst [open $report_dir/worst_${mode}_$corner.rpt w]
foreach {delay check} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  puts $worst "$mode $corner $check, ten worst endpoints"
  foreach path_end [lrange $path_ends 0 9] {
    set clocks [lmap clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
      expr {$clock eq "" ? "-" : [get_name $clock]}
    }]
    puts $worst [format "%8.1f  %-60s %-60s %-19s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [join $clocks " > "] [path_classes $path_end]]
  }
  puts $worst ""
}
close $worst

# SUMMARY
# The worst slack is printed as found, positive or not, and its sign decides the result.
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set line [format "%-5s %-2s  setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f ps" \
  $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns]
set summary [open $report_dir/summary_${mode}_$corner.rpt w]
puts $summary $line
close $summary
puts $line

if {$setup_worst < 0 || $hold_worst < 0} {
  exit 1
}
