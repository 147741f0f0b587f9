set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# CLOCK ROOTS
# A register's tree is the first cell above its clock pin that is neither a
# buffer, an inverter nor a clock gate, or the port when there is none.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

# SCAN FLOPS BY TREE
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend groups [clock_root [$inst findITerm CLK]] [list $x $y $inst]
  }
}
set flop_count 0
dict for {root members} $groups {
  incr flop_count [llength $members]
}
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# ORDER BY PLACE
# Each tree is cut into vertical strips, one for each chain that it fills. A
# strip is walked away from the scan pins in its west half and back in its
# east half, in bands of 5 um, so that both ends of a chain lie near the pins.
proc walk {members upward} {
  set band_size [expr {5.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {int($y / $band_size)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set pins_on_top [expr {$scan_pin_edge eq "top"}]
set entries {}
dict for {root members} $groups {
  set strips [expr {max(1, round($scan_chains * [llength $members] / double($flop_count)))}]
  set members [lsort -integer -index 0 $members]
  set per_strip [expr {int(ceil([llength $members] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [walk [lrange $part 0 [expr {$half - 1}]] [expr {!$pins_on_top}]] \
      [walk [lrange $part $half end] $pins_on_top]]
    foreach inst $order {
      lappend entries [list $root $inst]
    }
  }
}

# CHAIN PORTS
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# The RTL ties the scan outputs low: free each one of its tie cell first.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# STITCH
set per_chain [expr {int(ceil($flop_count / double($scan_chains)))}]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $entries [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # No chain may end on a synchronizer's first stage, whose output the
  # crossing check would then see leave the domain.
  set last [lindex $members end 1]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$last getName]]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
      break
    }
  }

  set bit [lindex $scan_chain_bits $chain]
  set previous_net [port_net "$scan_in_port\[$bit\]"]
  set previous_root ""
  set previous_clock "NULL"
  foreach entry $members {
    lassign $entry root inst
    if {$previous_root ne "" && $root ne $previous_root} {
      # Lockup latch on the launching tree where the chain changes tree.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net [$inst findITerm QN]]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  set out_net [port_net "$scan_out_port\[$bit\]"]
  free_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $bit: [llength $members] flops"
}
puts "scan stitch: $flop_count flops in $scan_chains chains, $lockups lockup latches"

# CHAINS OF HARDENED BLOCKS
foreach {instance_pin port_bit} $block_scan_outputs {
  lassign [split $instance_pin /] instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  set out_net [port_net $port_bit]
  free_output $out_net
  $iterm disconnect
  $iterm connect $out_net
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
