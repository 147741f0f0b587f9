source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# CELL AREA
# Flops count at the size of their scan twins, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2}]
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    if {[$master getName] ne $lane_master} {
      set macro_area [expr {$macro_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    }
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# OUTLINE
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $outline_step step_x step_y

if {$lane_master ne ""} {
  # The spine grows from its planned height until its rows hold the cells at
  # the target utilization.
  set lane [[ord::get_db] findMaster $lane_master]
  set lane_width [expr {[$lane getWidth] / double($dbu)}]
  set lane_height [expr {[$lane getHeight] / double($dbu)}]
  set spine_height [snap_up $spine_height_min 0.54]
  while 1 {
    set die_height [expr {2 * $lane_height + $spine_height}]
    set die_width [snap_up [expr {$die_aspect * $die_height}] $step_x]
    set row_area [expr {($die_width - $margin_left - $margin_right) * \
      ($spine_height - $margin_bottom - $margin_top) - $macro_area}]
    if {$cell_area <= $spine_utilization * $row_area} {
      break
    }
    set spine_height [expr {$spine_height + 0.54}]
  }
  set edge_margin [expr {($die_width - 4 * $lane_width - 3 * $channel) / 2.0}]
  if {$edge_margin < $min_edge_margin} {
    error "lanes of $lane_width um need a die wider than $die_width um"
  }
  set spine_bottom $lane_height
  set spine_top [expr {$lane_height + $spine_height}]
  set core_box [list $margin_left [expr {$spine_bottom + $margin_bottom}] \
    [expr {$die_width - $margin_right}] [expr {$spine_top - $margin_top}]]
} elseif {[info exists fixed_outline]} {
  # A frozen outline stays put when synthesis changes.
  lassign $fixed_outline die_width die_height
  set core_box [list $margin_left $margin_bottom \
    [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
} else {
  set core_area [expr {$cell_area / $core_utilization}]
  set core_width [expr {sqrt($core_aspect * $core_area)}]
  set core_height [expr {$core_area / $core_width}]
  set die_width [snap_up [expr {$core_width + $margin_left + $margin_right}] $step_x]
  set die_height [snap_up [expr {$core_height + $margin_bottom + $margin_top}] $step_y]
  set core_box [list $margin_left $margin_bottom \
    [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
}
puts [format "cell area %.1f um2, outline %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
if {$lane_master ne ""} {
  source $::env(FLOW_DIR)/macros.tcl
}

# PINS
source $::env(FLOW_DIR)/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
