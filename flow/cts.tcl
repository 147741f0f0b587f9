source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree and
# joined to the leaf of the nearest register on the same clock afterwards.
set block [ord::get_db_block]
set held_pins {}
set registers_on [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $clock_macros} {
    set iterm [$inst findITerm $clock_macro_pin]
    lappend held_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {[$master isSequential]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend registers_on [[$clock_pin getNet] getName] $clock_pin
    }
  }
}

# CLOCK TREE
# The platform's clock wire value is far above that of the layer the tree is
# routed on, so the estimate takes the layer's own.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

foreach held $held_pins {
  lassign $held iterm net_name
  lassign [$iterm getAvgXY] found x y
  set nearest [$block findNet $net_name]
  set best_distance inf
  if {[dict exists $registers_on $net_name]} {
    foreach clock_pin [dict get $registers_on $net_name] {
      lassign [$clock_pin getAvgXY] found register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest [$clock_pin getNet]
      }
    }
  }
  $iterm connect $nearest

  # The leaf buffer was sized for its registers alone, and the SRAM's pin and
  # wire raised the slew at all its sinks, so the buffer takes the largest size.
  foreach net_iterm [$nearest getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
      if {[[$driver getMaster] getName] in $clock_buffers} {
        $driver swapMaster [[ord::get_db] findMaster $clock_leaf_buffer]
      }
    }
  }
}
puts "macro clock pins: [llength $held_pins] joined to the register tree"

# PORT REFERENCES
# The port delays move to the mean clock arrival of the new tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_design
set_opt_config -limit_sizing_leakage $repair_leakage_limit
if {$repair_vt_swap} {
  repair_timing -setup -setup_margin $repair_setup_margin
} else {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
}
repair_timing -hold -hold_margin $repair_hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_name summary
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
