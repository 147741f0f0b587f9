source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_mode func
read_sdc -mode func $::env(FLOW_SDC)
set_opt_config -limit_sizing_leakage $repair_leakage_limit
set db [ord::get_db]
set block [ord::get_db_block]

# RELEASED LAYOUT
# Fill comes out first, so that the new cells find free sites.
remove_fillers
array set released {}
foreach inst [$block getInsts] {
  set released([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}
global_route -start_incremental

# Every released cell that is placed is locked until the results are written,
# so that only new cells move.
array set released_placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    set released_placed([$inst getName]) 1
  }
}

# NEW CELLS AND NETS
# A line of the patch names a cell to add, a pin of it and its net, or a
# register's data pin that moves to a new net. Names hold escaped brackets, so
# the lines are split on spaces and never read as Tcl lists.
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match "${::eco_prefix}*" $name]} {
    error "net $name of the patch is not in the database"
  }
  return [odb::dbNet_create $::block $name]
}

set patch_file [open $::env(FLOW_ECO_PATCH)]
set patch_lines [split [string trim [read $patch_file]] "\n"]
close $patch_file
set new_insts {}
set old_data_nets {}
foreach line $patch_lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot add $name of $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    pin {
      lassign $words kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm connect [patch_net $net_name]
    }
    endpoint {
      lassign $words kind name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "register $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      lappend old_data_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $net_name]
    }
    default {
      error "cannot read the patch line: $line"
    }
  }
}

# ISOLATION
# A released net that now also feeds new logic gets a buffer in front of its
# new loads, so that the released paths on it see one small load more and no
# new wire.
set isolated 0
set isolation_insts {}
foreach net [$block getNets] {
  if {![info exists pins_before([$net getName])] || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![info exists released([[$iterm getInst] getName])]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] "${eco_prefix}isolation$isolated"]
  set buffered [odb::dbNet_create $block "${eco_prefix}isolated$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $buffer setLocation {*}[[$driver getInst] getLocation]
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED
  lappend isolation_insts $buffer
}

# DEAD LOGIC
# A gate whose outputs drive nothing any more is removed, and the gates that fed
# it are looked at in turn. Registers, clock gates, macros and the clock tree
# stay.
set removed {}
set worklist $old_data_nets
while {[llength $worklist] > 0} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]
      || [regexp {^(ICG|DHL|DLL|TAP)} [$master getName]]} {
    continue
  }
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0} {
        set live 1
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live} {
    continue
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input [lsort -unique $inputs] {
    if {[lsearch -exact $worklist $input] < 0} {
      lappend worklist $input
    }
  }
}

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to: the
# driver of each input and the loads of its output. Cells that touch only new
# cells wait for a later pass.
set unplaced $new_insts
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          lappend points [$other_inst getLocation]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to no placed cell"
}

# From there each new cell moves to the mean of the cells that it connects
# to, new cells at their last place, until the places settle. A chain of new
# gates then spreads along its way instead of gathering at its inputs. Loads
# weigh more than drivers, and a register's data pin most, so that the last
# gate of a cone stands beside its register.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  set places {}
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || !([$iterm isOutputSignal] || [$other isOutputSignal])} {
          continue
        }
        set weight 1
        if {[$iterm isOutputSignal]} {
          set weight $eco_load_weight
          if {[[$other_inst getMaster] isSequential]} {
            set weight $eco_register_weight
          }
        }
        lassign [$other_inst getLocation] other_x other_y
        set x [expr {$x + $weight * $other_x}]
        set y [expr {$y + $weight * $other_y}]
        incr count $weight
      }
    }
    if {$count == 0} {
      lappend places {*}[$inst getLocation]
    } else {
      lappend places [expr {$x / $count}] [expr {$y / $count}]
    }
  }
  foreach inst $new_insts {x y} $places {
    $inst setLocation $x $y
  }
}

# ROUTE AGAIN
# The nets of new cells, and released nets that lost or gained a pin, are
# routed again.
proc route_changes {} {
  detailed_placement -max_displacement $::eco_max_displacement
  check_placement -verbose

  foreach inst [$::block getInsts] {
    if {[info exists ::released([$inst getName])]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[info exists ::pins_before($name)] && $::pins_before($name) != [llength [$net getITerms]]} {
      dict set ::touched $name $net
    }
  }
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer $::route_top_layer -verbose 1
}

# REPAIR ON PLACEMENT
# The new cells come with the sizes that synthesis chose, so they are sized
# and buffered on estimated wires before the first route. Released cells are
# held, and so is every released net that no new cell touches, so that repair
# reaches only the new logic and the nets that feed it.
proc hold_released {held} {
  foreach inst [$::block getInsts] {
    if {[info exists ::released([$inst getName])]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {!$held} {
      $net setDoNotTouch 0
      continue
    }
    if {![info exists ::pins_before($name)] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set reaches_new 0
    foreach iterm [$net getITerms] {
      if {![info exists ::released([[$iterm getInst] getName])]} {
        set reaches_new 1
        break
      }
    }
    if {!$reaches_new} {
      $net setDoNotTouch $held
    }
  }
}

hold_released 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_placed_setup_margin -skip_last_gasp -skip_buffer_removal
hold_released 0

set touched [dict create]
route_changes

# REPAIR ON THE ROUTE
# Timing and slew are read from the routed extraction, and the last misses
# are mended, new cells moving along late paths. Hold repair sees the shift
# mode as well, as in the release's own ECO stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/patched.spef
write_db $stage_dir/patched.odb
foreach corner $corners {
  read_spef -corner $corner $stage_dir/patched.spef
}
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
read_spef -name routed $stage_dir/patched.spef
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef routed
}
read_sdc -mode shift $eco_shift_sdc
set_mode func
set report [open $stage_dir/eco.rpt w]
foreach corner $corners {
  puts $report [format "patched  %s  setup wns %7.1f ps  hold wns %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
hold_released 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
hold_released 0

route_changes

# THRESHOLD SWAPS
# A released path that the new loads slowed may take faster thresholds on its
# gates, which keep their footprint and place, so the routed wires stay valid.
# Registers and the clock tree stay as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_spef -name routed $stage_dir/routed.spef
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists released_placed([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
    }
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence {vt_swap}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[info exists released_placed([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}

# ANTENNAS
check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
    error "supply net [$net getName] is held, so global_connect skipped it"
  }
}
check_placement -verbose

# RESULTS
foreach inst [$block getInsts] {
  if {[info exists released_placed([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
}
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/$level.v

# CELL ACCOUNT
set moved 0
set resized 0
set resized_file [open $stage_dir/resized.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[info exists released($name)]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[string match FILLER* [lindex $now 0]] || $now eq $released($name)} {
      continue
    }
    if {[lrange $now 1 end] ne [lrange $released($name) 1 end]} {
      incr moved
    } else {
      puts $resized_file "$name [lindex $released($name) 0] [lindex $now 0]"
      incr resized
    }
  }
}
close $resized_file
puts $report "patch lines [llength $patch_lines]"
set added 0
foreach inst [$block getInsts] {
  if {![info exists released([$inst getName])] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $report "cells added $added ([llength $new_insts] from the patch, $isolated isolation buffers), removed [llength $removed]"
puts $report "released cells moved $moved, resized $resized"
if {$moved > 0} {
  error "$moved released cells moved"
}
puts $report "nets rerouted [dict size $touched]"
set drc_file [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
if {$violations == 0 && [file size $stage_dir/drc.rpt] > 0} {
  error "$stage_dir/drc.rpt is not empty, but no violation could be counted in it"
}
puts $report "router violations $violations"
close $report
set removed_file [open $stage_dir/removed.txt w]
foreach item [lsort -index 0 $removed] {
  puts $removed_file [join $item " "]
}
close $removed_file

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$level.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$level.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/summary_electrical.rpt
set report_name summary
source $::env(FLOW_DIR)/report_corners.tcl
