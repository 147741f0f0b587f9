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
array set pin_names_before {}
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pin_names_before([$net getName]) [pin_names $net]
  }
}
# SHIELDED CLOCK PATHS
# The clock nets from the root to each listed clock pin, where release 1.1's
# clock slew was thinnest. The ECO's route keeps one track free beside their
# wires from the given layer up, moving released signal wires out of it, so
# that their load can only fall.
set shielded {}
foreach name $eco_shield_clock_pins {
  set at [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    error "shielded clock pin $name is not in the design"
  }
  set net [[$inst findITerm [string range $name [expr {$at + 1}] end]] getNet]
  while {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $net ni $shielded} {
    lappend shielded $net
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
}
puts "eco shield: [llength $shielded] clock nets"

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
# Pins of new cells, binned, and whether a net has wire on the pin access
# layers over one of them.
proc new_pin_boxes {} {
  array unset ::pin_bins
  array set ::pin_bins {}
  foreach inst [$::block getInsts] {
    if {[info exists ::released([$inst getName])]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / 2000}]} {$bx <= [$box xMax] / 2000} {incr bx} {
        for {set by [expr {[$box yMin] / 2000}]} {$by <= [$box yMax] / 2000} {incr by} {
          lappend ::pin_bins($bx,$by) $rect
        }
      }
    }
  }
}
# Wires of the shielded clock nets, grown by a track, binned by layer.
proc shield_boxes {} {
  array unset ::shield_bins
  array set ::shield_bins {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $::shielded {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < $::eco_shield_level} {
        continue
      }
      set layer [$shape getTechLayer]
      set grow [$layer getPitch]
      set rect [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
      set level [$layer getRoutingLevel]
      for {set bx [expr {[lindex $rect 0] / 2000}]} {$bx <= [lindex $rect 2] / 2000} {incr bx} {
        for {set by [expr {[lindex $rect 1] / 2000}]} {$by <= [lindex $rect 3] / 2000} {incr by} {
          lappend ::shield_bins($level,$bx,$by) $rect
        }
      }
    }
  }
}
proc beside_shielded {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
      for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
        if {![info exists ::shield_bins($level,$bx,$by)]} {
          continue
        }
        foreach rect $::shield_bins($level,$bx,$by) {
          if {$x0 < [lindex $rect 2] && $x1 > [lindex $rect 0] && $y0 < [lindex $rect 3] && $y1 > [lindex $rect 1]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
proc over_new_pin {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $::eco_pin_access_level} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
      for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
        if {![info exists ::pin_bins($bx,$by)]} {
          continue
        }
        foreach rect $::pin_bins($bx,$by) {
          if {$x0 < [lindex $rect 2] && $x1 > [lindex $rect 0] && $y0 < [lindex $rect 3] && $y1 > [lindex $rect 1]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
proc all_routed {} {
  foreach net [dict values $::fresh] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}
set eco_pin_access_level [[[ord::get_db_tech] findLayer $eco_pin_access_layer] getRoutingLevel]
set eco_keep_apart_level [[[ord::get_db_tech] findLayer $eco_keep_apart_layer] getRoutingLevel]
set eco_shield_level [[[ord::get_db_tech] findLayer $eco_shield_layer] getRoutingLevel]

# A fixed wire keeps only the layer's least spacing from new wires. Held
# clock nets keep new wires off by blockages beside their runs, from the given
# layer up and for the route only: by their rule's spacing, and at least by
# the given number of tracks, so that no new wire runs beside a clock wire.
# The router's last count includes those blockages, so the design is checked
# once they are gone.
proc held_route {prefix keep_apart} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set strips {}
  foreach net [expr {$keep_apart ? [$::block getNets] : {}}] {
    if {[$net getWireType] ne "FIXED" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set from $::eco_keep_apart_level
      set tracks $::eco_keep_apart_tracks
      if {$net in $::shielded} {
        set from $::eco_shield_level
        set tracks [expr {max($tracks, 1)}]
      }
      if {[$layer getRoutingLevel] < $from} {
        continue
      }
      set grow [expr {$tracks * [$layer getPitch]}]
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] - [$layer getSpacing] > $grow} {
          set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        }
      }
      if {$grow <= 0} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend strips [odb::dbObstruction_create $::block $layer $x0 $y1 $x1 [expr {$y1 + $grow}]]
        lappend strips [odb::dbObstruction_create $::block $layer $x0 [expr {$y0 - $grow}] $x1 $y0]
      } else {
        lappend strips [odb::dbObstruction_create $::block $layer $x1 $y0 [expr {$x1 + $grow}] $y1]
        lappend strips [odb::dbObstruction_create $::block $layer [expr {$x0 - $grow}] $y0 $x0 $y1]
      }
    }
  }
  puts "eco route: [llength $strips] blockages keep new wires off the clock nets"
  if {[catch {detailed_route -output_drc $prefix.drc.rpt -bottom_routing_layer $::route_bottom_layer \
      -top_routing_layer $::route_top_layer -verbose 1} message]} {
    puts "eco route: the route stopped: $message"
  }
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
  drt::check_drc -output_file $::stage_dir/drc.rpt
}
proc route_violations {} {
  set drc_file [open $::stage_dir/drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  if {$count == 0 && [file size $::stage_dir/drc.rpt] > 0} {
    error "$::stage_dir/drc.rpt is not empty, but no violation could be counted in it"
  }
  return $count
}

# The nets of new cells, and released nets that lost or gained a pin, are
# routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Each route takes only the nets that changed since the last: nets whose pins
# changed, nets of new cells that were placed, moved or resized since, and
# nets left without wire. Nets routed before stay as they were routed.
array set pins_at_route {}
array set cells_at_route {}
proc route_changes {} {
  detailed_placement -max_displacement $::eco_max_displacement
  check_placement -verbose

  set ::fresh [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::released($name)]} {
      continue
    }
    set state [cell_state $inst]
    if {[info exists ::cells_at_route($name)] && $::cells_at_route($name) eq $state} {
      continue
    }
    set ::cells_at_route($name) $state
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::fresh [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[info exists ::pins_at_route($name)]} {
      set before $::pins_at_route($name)
    } elseif {[info exists ::pin_names_before($name)]} {
      set before $::pin_names_before($name)
    } else {
      set before {}
    }
    set now [pin_names $net]
    if {$now ne $before || ([$net getWire] eq "NULL" && [llength $now] + [llength [$net getBTerms]] > 1)} {
      dict set ::fresh $name $net
    }
  }
  foreach name [dict keys $::fresh] {
    set ::pins_at_route($name) [pin_names [dict get $::fresh $name]]
    dict set ::touched $name [dict get $::fresh $name]
  }
  puts "eco route: [dict size $::fresh] nets to route in this round"
  # A released net that only gained pins (an isolation buffer's input) keeps
  # its wiring, which the router extends; the others are routed anew.
  set kept_wiring 0
  foreach net [dict values $::fresh] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[info exists ::pin_names_before($name)]} {
      set now [pin_names $net]
      set lost 0
      foreach pin $::pin_names_before($name) {
        if {[lsearch -sorted $now $pin] < 0} {
          set lost 1
          break
        }
      }
      if {!$lost} {
        incr kept_wiring
        continue
      }
    }
    odb::dbWire_destroy $wire
  }
  puts "eco route: $kept_wiring released nets keep their wiring and gain pins"
  global_route -end_incremental

  # Every other routed net is held as fixed wiring, so that the router routes
  # only the touched nets round it, except signal nets with wire on the pin
  # access layers over a pin of a new cell: those may be moved where a pin
  # needs the room. Where that route cannot close, a second one frees every
  # signal net and mends what is left by moving the fewest. Clock nets stay
  # fixed throughout. The held nets that the routes move are counted as
  # routed again.
  incr ::route_round
  set prefix $::stage_dir/route_$::route_round
  write_def $prefix.before.def
  new_pin_boxes
  shield_boxes
  set held_signal {}
  set held_clock {}
  set movable 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $::fresh [$net getName]]
        || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      $net setWireType FIXED
      lappend held_clock $net
    } elseif {[over_new_pin $net] || [beside_shielded $net]} {
      incr movable
    } else {
      $net setWireType FIXED
      lappend held_signal $net
    }
  }
  puts "eco route: [llength $held_signal] signal and [llength $held_clock] clock nets held, $movable movable"
  held_route $prefix.held 1
  if {[route_violations] > 0 || ![all_routed]} {
    puts "eco route: mending with every signal net free"
    foreach net $held_signal {
      $net setWireType ROUTED
    }
    held_route $prefix.mended 1
    if {[route_violations] > 0 || ![all_routed]} {
      puts "eco route: mending again, without the blockages"
      held_route $prefix.mended_again 0
    }
    if {[route_violations] > 0 || ![all_routed]} {
      error "the ECO's route left violations or open nets"
    }
  }
  foreach net [concat $held_signal $held_clock] {
    $net setWireType ROUTED
  }
  write_def $prefix.after.def
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/../scripts/def_nets.py changed --output $prefix.moved \
    $prefix.before.def $prefix.after.def
  set moved_file [open $prefix.moved]
  set mended 0
  foreach name [split [string trim [read $moved_file]] "\n"] {
    if {$name ne "" && ![dict exists $::fresh $name]} {
      set net [$::block findNet $name]
      if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name moved although it was held"
      }
      dict set ::touched $name $net
      incr mended
    }
  }
  close $moved_file
  puts "eco route: $mended held signal nets moved"
  foreach net [dict values $::fresh] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has no wiring after the ECO's route"
    }
  }
}
set route_round 0

# HOLD GUARD
# The ECO's new wires change the coupling that sign-off reads on the clock
# tree and on data nets far from the change, by a few tenths of a picosecond
# at FF. The hold ends that release 1.1 met most narrowly (eco/release_thin_hold.txt,
# from its sign-off) each get a delay cell before them, where setup has room,
# so that the ECO cannot take them below release 1.1's figure.
estimate_parasitics -placement
set guard_file [open $eco_hold_guard_list]
set guarded 0
foreach line [split [read $guard_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex [split [string trim $line] " "] 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "hold guard: $name is no pin of the design"
  }
  if {[get_property $pin slack_max] < $eco_hold_guard_setup_room} {
    error "hold guard: $name has too little setup slack for a delay cell"
  }
  incr guarded
  insert_buffer -buffer_cell $eco_hold_guard_cell -load_pins $pin \
    -buffer_name ${eco_prefix}hold_guard$guarded -net_name ${eco_prefix}hold_guard$guarded
  set at [string last / $name]
  set load [[$block findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]]
  set cell NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  if {$cell eq "NULL" || [[$cell getMaster] getName] ne $eco_hold_guard_cell} {
    error "hold guard: no delay cell drives $name"
  }
  $cell setDoNotTouch 1
}
close $guard_file
puts "eco hold guard: $guarded delay cells"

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
# Hold padding may leave a slow cell on a long new net, so slew and load
# limits are repaired once more.
repair_design
hold_released 0

route_changes

# LIMITS ON THE ROUTE
# Slew and load limits are read from the new route's extraction; a miss is
# repaired on the new logic and routed again, once.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/rerouted.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/rerouted.spef
}
read_spef -name routed $stage_dir/rerouted.spef
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "limit misses on the route $limit_misses"
if {$limit_misses > 0} {
  hold_released 1
  global_route -start_incremental
  repair_design
  hold_released 0
  route_changes
}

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
  $inst setDoNotTouch [string match ${eco_prefix}hold_guard* [$inst getName]]
  if {[info exists released_placed([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}


# SETUP ON THE ROUTE
# Repair between routes reads placement estimates on the nets that it changes,
# and the route can leave them a few picoseconds slower. While the slow
# corner's worst setup slack on the routed extraction is under the floor, the
# new logic is repaired again with a larger margin, by sizes and thresholds
# only, since a buffer or a clone is a new cell and a new wire; hold and slew
# limits are mended, and the changes are routed again. The stage fails if the
# last round leaves setup under the floor.
if {"SS" ni $corners} {
  error "the slow corner SS is not loaded, so setup on the route cannot be read"
}
set setup_round 0
while {[set setup_wns [worst_slack -max -corner SS]] < $eco_route_setup_floor} {
  puts $report [format "setup on the route, round %d: SS setup wns %.1f ps, under the floor of %s ps" \
    $setup_round $setup_wns $eco_route_setup_floor]
  incr setup_round
  if {$setup_round > $eco_route_setup_rounds} {
    close $report
    error [format "SS setup wns %.1f ps on the route after %d rounds, under the floor of %s ps" \
      $setup_wns $eco_route_setup_rounds $eco_route_setup_floor]
  }
  hold_released 1
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {$eco_setup_margin + $setup_round * $eco_route_setup_step}] \
    -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  repair_design
  hold_released 0
  route_changes
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/routed.spef
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/routed.spef
  }
  read_spef -name routed $stage_dir/routed.spef
}
puts $report [format "setup on the route after %d rounds: SS setup wns %.1f ps" $setup_round $setup_wns]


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
set rerouted_file [open $stage_dir/rerouted.txt w]
puts $rerouted_file [join [lsort [dict keys $touched]] "\n"]
close $rerouted_file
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
