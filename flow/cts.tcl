source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# EARLY SINKS
# The tree builder knows one target for each clock, so the sinks that must be
# clocked ahead of it are held off the tree and given a branch of their own.
set block [ord::get_db_block]
set early_pins {}
set early_roots {}
if {[info exists early_sinks]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $early_sinks [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      lappend early_pins $iterm
      lappend early_roots [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  set early_roots [lsort -unique $early_roots]
  if {![llength $early_pins] || [llength $early_roots] != 1} {
    error "early sinks: [llength $early_pins] found on nets {$early_roots}, one net expected"
  }
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree and
# joined to the leaf of the nearest register on the same clock afterwards. A
# clock gate sits higher in the tree, so its net would clock the SRAM early.
set held_pins {}
set registers_on [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $clock_macros} {
    set iterm [$inst findITerm $clock_macro_pin]
    lappend held_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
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

# Two SRAMs on one leaf broke the clock slew limit at TT (83 ps against 60 in
# r11), so each leaf takes one SRAM at most.
set sram_leaves {}
foreach held $held_pins {
  lassign $held iterm net_name
  lassign [$iterm getAvgXY] found x y
  set nearest [$block findNet $net_name]
  set best_distance inf
  if {[dict exists $registers_on $net_name]} {
    foreach clock_pin [dict get $registers_on $net_name] {
      if {[[$clock_pin getNet] getName] in $sram_leaves} {
        continue
      }
      lassign [$clock_pin getAvgXY] found register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest [$clock_pin getNet]
      }
    }
  }
  $iterm connect $nearest
  lappend sram_leaves [$nearest getName]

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

# MACRO LEAVES
# An SRAM whose clock pin lies far from every register leaf is driven by a leaf buffer of its own
# beside the pin, on the net that feeds its leaf, since the long leaf wire raised its clock slew
# to 59.9 ps at TT against the 60 ps bar.
if {[info exists clock_macro_reach]} {
  set dbu [$block getDbUnitsPerMicron]
  set own_leaves 0
  foreach held $held_pins {
    set iterm [lindex $held 0]
    set leaf_net [$iterm getNet]
    set leaf_driver ""
    foreach net_iterm [$leaf_net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set leaf_driver [$net_iterm getInst]
      }
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$leaf_driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_macro_reach * $dbu} {
      continue
    }
    set feed_net [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] "clkbuf_macro_$own_leaves"]
    set net [odb::dbNet_create $block "clknet_macro_$own_leaves"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts [format "macro leaf: %s, %.1f um from its leaf driver, has a leaf buffer of its own" [[$iterm getInst] getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
    incr own_leaves
  }
}

# PORT REFERENCES
# The port delays move to the mean clock arrival of the new tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# EARLY BRANCH
# Leaf buffers over groups of the early sinks hang on the root net, and delay
# buffers go in ahead of them until the sinks' late arrival reaches its target.
if {[llength $early_pins]} {
  set root_net [$block findNet [lindex $early_roots 0]]
  foreach iterm $early_pins {
    $iterm connect $root_net
  }
  set early_sta_pins [lmap iterm $early_pins { sta::db_to_sta_pin $iterm }]
  set ordered [lsort -real -index 1 [lmap iterm $early_pins { list $iterm [lindex [$iterm getAvgXY] 2] }]]
  set dbu [$block getDbUnitsPerMicron]
  set early_cells {}
  set chain_pins {}
  for {set first 0} {$first < [llength $ordered]} {incr first $early_cluster_size} {
    set group [lrange $ordered $first [expr {$first + $early_cluster_size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $group {
      lassign [[lindex $entry 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::db_to_sta_pin [lindex $entry 0]]
    }
    set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    set leaf [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins -location $location \
      -buffer_name early_leaf -net_name early_leaf]
    lappend early_cells $leaf
    lappend chain_pins [get_pins -of_objects $leaf -filter "direction == input"]
  }

  set root_driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_driver [$iterm getInst]
    }
  }
  lassign [$root_driver getLocation] x y
  set chain_location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set step 0.0
  set stages 0
  set previous_late ""
  while {1} {
    estimate_parasitics -placement
    set late 0.0
    foreach pin $early_sta_pins {
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set late [expr {$late / [llength $early_sta_pins]}]
    if {$previous_late ne ""} {
      set step [expr {$late - $previous_late}]
    }
    if {$late + $step / 2 >= $early_target_late} {
      break
    }
    if {$stages >= $early_max_stages} {
      error "early branch: [format %.1f $late] ps after $stages delay buffers, $early_target_late ps wanted"
    }
    set buffer [insert_buffer -buffer_cell $early_delay_buffer -load_pins $chain_pins -location $chain_location \
      -buffer_name early_delay -net_name early_delay]
    lappend early_cells $buffer
    set chain_pins [get_pins -of_objects $buffer -filter "direction == input"]
    set previous_late $late
    incr stages
  }
  if {$late > $early_target_late + $early_tolerance} {
    error "early branch: [format %.1f $late] ps after $stages delay buffers, over the $early_target_late ps wanted"
  }
  foreach cell $early_cells {
    set_dont_touch $cell
  }
  puts [format "early branch: %d sinks, %d leaf buffers, %d delay buffers, late arrival %.1f ps" \
    [llength $early_pins] [expr {[llength $early_cells] - $stages}] $stages $late]
}

# REPAIR
estimate_parasitics -placement
repair_design
set_opt_config -limit_sizing_leakage $repair_leakage_limit
if {$repair_vt_swap} {
  repair_timing -setup -setup_margin $repair_setup_margin
} else {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
}
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options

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
