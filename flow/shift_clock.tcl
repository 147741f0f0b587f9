source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# TREE SINKS
# In func the divided roots start behind the divider flops, and the trees are
# balanced with that delay in them. In shift scan_clk enters all three trees at
# their muxes, so the divided trees come early unless their scan input is
# delayed by as much.
proc tree_sinks {mux} {
  set sinks {}
  set nets [list [[[$::block findInst $mux] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[$master isSequential] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [$master getName]]} {
        lappend sinks [sta::db_to_sta_pin $iterm]
      } elseif {[llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}

set reference_sinks [tree_sinks $shift_reference_mux]
set reference [mean_arrival $reference_sinks]
puts [format "shift clock: %s, %d sinks at %.1f ps" $shift_reference_mux [llength $reference_sinks] $reference]

# SCAN INPUT DELAY
set added {}
foreach mux $shift_balanced_muxes {
  set sinks [tree_sinks $mux]
  if {![llength $sinks]} {
    error "shift clock: no sinks behind $mux"
  }
  set pin [get_pins $mux/$shift_scan_pin]
  lassign [[$block findInst $mux] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set step 0.0
  set previous ""
  set stages 0
  while {1} {
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
    }
    if {$arrival + $step / 2 >= $reference} {
      break
    }
    if {$stages >= $shift_max_stages} {
      error [format "shift clock: %s at %.1f ps after %d buffers, %.1f ps wanted" $mux $arrival $stages $reference]
    }
    set buffer [insert_buffer -buffer_cell $shift_delay_buffer -load_pins $pin -location $location \
      -buffer_name shift_delay -net_name shift_delay]
    lappend added $buffer
    set pin [get_pins -of_objects $buffer -filter "direction == input"]
    set previous $arrival
    incr stages
  }
  puts [format "shift clock: %s, %d sinks at %.1f ps after %d delay buffers" $mux [llength $sinks] $arrival $stages]
}
foreach buffer $added {
  set_dont_touch $buffer
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
