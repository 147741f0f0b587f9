source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_corner_spef {spef} {
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

proc report_slack {report label} {
  foreach scene $::scenes {
    set scene_args {}
    if {[llength $::scenes] > 1} {
      set scene_args [list -scene $scene]
    }
    puts $report [format "%-6s %-9s setup wns %7.1f tns %8.1f ps  hold wns %7.1f tns %8.1f ps" \
      $label $scene [worst_slack -max {*}$scene_args] [total_negative_slack -max {*}$scene_args] \
      [worst_slack -min {*}$scene_args] [total_negative_slack -min {*}$scene_args]]
  }
}

# A macro with a single view serves every corner.
proc corner_libraries {corner} {
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[regexp "_${corner}(_|\$)" $name] || ![regexp {_(SS|TT|FF)(_|$)} $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# PARASITICS
# Each corner reads the SPEF on its own, since one read for all corners leaves
# the fast corner's hold a few ps off.
set spef [file rootname $design_input].spef
set scenes $corners
if {[info exists eco_shift_sdc]} {
  set_mode func
  read_sdc -mode func $::env(FLOW_SDC)
}
read_corner_spef $spef

# MODES
# Hold repair sees the shift mode as well, so that its cells never cost func
# setup. The shift scenes exist before their constraints are read, since the
# port references are found from the clock arrivals when the SDC is read.
if {[info exists eco_shift_sdc]} {
  read_spef -name routed $spef
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef routed
    lappend scenes shift_$corner
  }
  read_sdc -mode shift $eco_shift_sdc
  set_mode func
}
set report [open $stage_dir/eco.rpt w]
report_slack $report before

# LAYOUT BEFORE
set block [ord::get_db_block]
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}

# REPAIR
# A database that an earlier ECO filled has no free sites until its fillers go.
# Setup takes only sizing and threshold swaps, which leave the wires where they
# are, and hold then pads every mode.
remove_fillers
global_route -start_incremental
set_opt_config -limit_sizing_leakage $repair_leakage_limit
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# LEGALIZATION
# Every cell that repair left alone is locked, so only new and resized cells
# move and the routed wires stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $cell} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pin count changed is rerouted too, as a buffer that repair takes
# out leaves its wires on the net that remains.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# ANTENNAS
check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_corner_spef $stage_dir/$level.spef
if {[info exists eco_shift_sdc]} {
  read_spef -name routed $stage_dir/$level.spef
}
report_slack $report after
set added 0
foreach inst $changed {
  if {![info exists cell_before([$inst getName])]} {
    incr added
  }
}
set drc_file [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
if {$violations == 0 && [file size $stage_dir/drc.rpt] > 0} {
  error "$stage_dir/drc.rpt is not empty, but no violation could be counted in it"
}
puts $report "cells added $added, resized or moved [expr {[llength $changed] - $added}], nets rerouted [dict size $touched]"
puts $report "router violations $violations"
close $report

# The stage's summary of cells would count the fillers, so only the limits
# and the corners are reported here.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/summary_electrical.rpt
set report_name summary
source $::env(FLOW_DIR)/report_corners.tcl
