set corner $::env(TIMING_CORNER)
set platform $::env(PLATFORM_DIR)
set lane_dir $::env(TIMING_LANE_DIR)
set top_dir $::env(TIMING_TOP_DIR)
set top_spef $::env(TIMING_TOP_SPEF)
set report_dir $::env(TIMING_REPORT_DIR)
set sdc constraints/bms_top.func.sdc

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
    error "missing input at $corner: '$path'"
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bms_top

read_spef $top_spef
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane_$lane $lane_spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TARGETS
# The windows hold at SS only. At other corners their figures are printed without a verdict.
set insertion_limit {clk_core 600 clk_div2 715 clk_div4 715}
set skew_limit 100
set sink_window 40
set re_capture_window {360 420}
set at_slow_corner [expr {$corner eq "SS"}]

# ARRIVALS
# A sink's arrival is the mean of its early and late rising arrivals, and insertion delay takes the late one.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread {values} {
  if {![llength $values]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# A fanin cone can start at a port, which has no instance.
proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

proc pair_skew {inside outside} {
  if {![llength $inside] || ![llength $outside]} {
    return {}
  }
  lassign [spread $inside] inside_min inside_max
  lassign [spread $outside] outside_min outside_max
  expr {max(abs($inside_max - $outside_min), abs($outside_max - $inside_min))}
}

# RESULTS
set rows {}
set failures 0

proc row {section figure value target verdict} {
  lappend ::rows [list $section $figure $value $target $verdict]
  if {$verdict ni {PASS -}} {
    incr ::failures
  }
}

proc check_max {section figure value limit} {
  if {$value eq ""} {
    row $section $figure "none" "<= $limit" FAIL
  } elseif {$value <= $limit} {
    row $section $figure [format %.1f $value] "<= $limit" PASS
  } else {
    row $section $figure [format %.1f $value] "<= $limit" FAIL
  }
}

proc check_window {section figure values low high} {
  if {![llength $values]} {
    row $section $figure "none" "$low to $high" FAIL
    return
  }
  lassign [spread $values] earliest latest
  set text [format "%.1f to %.1f" $earliest $latest]
  if {!$::at_slow_corner} {
    row $section $figure $text "SS only" -
  } elseif {$earliest >= $low && $latest <= $high} {
    row $section $figure $text "$low to $high" PASS
  } else {
    row $section $figure $text "$low to $high" FAIL
  }
}

proc note {section figure values} {
  if {![llength $values]} {
    row $section $figure "none" "-" FAIL
    return
  }
  lassign [spread $values] earliest latest
  row $section $figure [format "%.1f to %.1f" $earliest $latest] "-" -
}

# REGISTER SINKS
# The divider flops sit on an early branch of clk_core on purpose and exchange no data with the
# core flops, so they are kept out of the exchanging sinks. The SRAMs are judged against their drivers.
set divider_flops [get_cells -quiet {u_clock_reset.u_clock_div.div2_q$_DFF_P_ u_clock_reset.u_clock_div.div4_q$_DFF_P_}]
set divider_names [lmap cell $divider_flops { get_full_name $cell }]
set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set clocks {clk_core clk_div2 clk_div4}
foreach clock $clocks {
  set sinks($clock) {}
  set late($clock) {}
}
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set time [arrival $pin]
    lappend late($clock) [late_arrival $pin]
    if {$instance in $divider_names || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set sink_clock $instance $clock
    dict set sink_arrival $instance $time
    lappend sinks($clock) $time
  }
}

# INSERTION DELAY
foreach clock $clocks {
  set worst [lindex [spread $late($clock)] 1]
  check_max insertion "$clock late arrival" $worst [dict get $insertion_limit $clock]
}

# SKEW WITHIN EACH CLOCK
foreach clock $clocks {
  set range [spread $sinks($clock)]
  set skew [expr {[llength $range] ? [lindex $range 1] - [lindex $range 0] : ""}]
  check_max skew "$clock, [llength $sinks($clock)] sinks" $skew $skew_limit
}

# EXCHANGING SINKS WINDOW
# The RE capture flops are clocked early on purpose and have a window of their own.
set window_sinks {}
dict for {instance time} $sink_arrival {
  if {![string match u_re_capture.* $instance]} {
    lappend window_sinks $time
  }
}
if {[llength $window_sinks]} {
  lassign [spread $window_sinks] earliest latest
  set centre [expr {($earliest + $latest) / 2}]
  check_window window "all three clocks, T = [format %.1f $centre]" $window_sinks \
    [format %.1f [expr {$centre - $sink_window}]] [format %.1f [expr {$centre + $sink_window}]]
} else {
  check_window window "all three clocks" {} 0 0
}

# LANE BOUNDARY
# Every lane flop is on clk_core. Each lane's data pins are followed to the flops on either side,
# and the skew taken between the earliest and latest of the two groups.
set boundary_skew {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet u_lane_$lane/*] {
    if {[regexp {/(clk_core|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    row boundary "u_lane_$lane pins" "none" "-" FAIL
    continue
  }
  foreach {direction pins} [list input $inputs output $outputs] {
    if {$direction eq "input"} {
      set outside_pins [get_fanin -flat -startpoints_only -to $pins]
      set inside_pins [get_fanout -flat -endpoints_only -from $pins]
    } else {
      set inside_pins [get_fanin -flat -startpoints_only -to $pins]
      set outside_pins [get_fanout -flat -endpoints_only -from $pins]
    }
    set inside {}
    foreach pin $inside_pins {
      set instance [instance_of $pin]
      if {[dict exists $sink_arrival $instance]} {
        lappend inside [dict get $sink_arrival $instance]
      }
    }
    set outside {}
    foreach pin $outside_pins {
      set instance [instance_of $pin]
      if {[dict exists $sink_arrival $instance] && ![string match u_lane_* $instance]} {
        lappend outside [dict get $sink_arrival $instance]
      }
    }
    set skew [pair_skew $inside $outside]
    if {$skew ne ""} {
      lappend boundary_skew $skew
    }
  }
}
check_max boundary "lane to top clk_core, [llength $boundary_skew] groups" [lindex [spread $boundary_skew] 1] $skew_limit

# CORE TO DIVIDED CLOCKS
# Each divided-clock flop is followed through its D pin and its outputs to the clk_core flops it
# exchanges data with. Scan inputs are left out, since the chains shift only in the other mode. The
# lanes exchange with the divided clocks only through top flops, so their flops are held against
# every divided-clock flop that exchanges with clk_core.
set lane_sinks {}
dict for {instance clock} $sink_clock {
  if {$clock eq "clk_core" && [string match u_lane_* $instance]} {
    lappend lane_sinks [dict get $sink_arrival $instance]
  }
}
foreach clock {clk_div2 clk_div4} {
  set top_skew {}
  set lane_skew {}
  set crossing {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [instance_of $pin]
    if {![dict exists $sink_arrival $instance]} {
      continue
    }
    set own [dict get $sink_arrival $instance]
    set data {}
    set outputs {}
    foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[string match */D [get_full_name $cell_pin]]} {
        lappend data $cell_pin
      } elseif {[get_property $cell_pin direction] eq "output"} {
        lappend outputs $cell_pin
      }
    }
    set partners {}
    if {[llength $data]} {
      set partners [get_fanin -flat -startpoints_only -to $data]
    }
    if {[llength $outputs]} {
      foreach end [get_fanout -flat -endpoints_only -from $outputs] {
        if {[string match */D [get_full_name $end]]} {
          lappend partners $end
        }
      }
    }
    foreach partner $partners {
      set other [instance_of $partner]
      if {![dict exists $sink_clock $other] || [dict get $sink_clock $other] ne "clk_core"} {
        continue
      }
      set skew [expr {abs($own - [dict get $sink_arrival $other])}]
      if {[string match u_lane_* $other]} {
        lappend lane_skew $skew
      } else {
        lappend top_skew $skew
      }
      lappend crossing $own
    }
  }
  check_max "core/div" "top clk_core to $clock, [llength $top_skew] pairs" [lindex [spread $top_skew] 1] $skew_limit
  if {[llength $lane_skew]} {
    check_max "core/div" "lane clk_core to $clock, [llength $lane_skew] pairs" [lindex [spread $lane_skew] 1] $skew_limit
  } else {
    check_max "core/div" "lane clk_core to exchanging $clock flops" [pair_skew $lane_sinks $crossing] $skew_limit
  }
}

# RE CAPTURE
set re_capture {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_re_capture.* $instance]} {
    if {[dict exists $sink_clock $instance] && [dict get $sink_clock $instance] eq "clk_div2"} {
      lappend re_capture [arrival $pin]
    } else {
      row "re capture" "$instance not on clk_div2" "-" "clk_div2" FAIL
    }
  }
}
check_window "re capture" "clk_div2, [llength $re_capture] flops" $re_capture {*}$re_capture_window

# RE HAND-OFF
# The RE capture flops hand each beat to the router's clk_div2 stage, which hands it to the router's
# first clk_core stage. Each step is held to the skew limit in the clock tree alone, as the largest
# arrival difference between any flop of one stage and any of the next. A stage is followed through
# D pins alone, since the scan inputs stay timed in this mode and chain the capture flops together.
proc stage_after {launch clock} {
  set cells {}
  foreach path [find_timing_paths -from $launch -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if {![string match */D [get_full_name $endpoint]]} {
      continue
    }
    set instance [instance_of $endpoint]
    if {$instance ne "" && [dict exists $::sink_clock $instance] && [dict get $::sink_clock $instance] eq $clock} {
      lappend cells $instance
    }
  }
  lsort -unique $cells
}

proc stage_arrivals {cells} {
  lmap instance $cells { dict get $::sink_arrival $instance }
}

set capture_cells [lsort -unique [lmap pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_re_capture.* $instance]} continue
  set instance
}]]
set div2_stage {}
set core_stage {}
if {[llength $capture_cells]} {
  set div2_stage [stage_after [get_cells $capture_cells] clk_div2]
}
if {[llength $div2_stage]} {
  set core_stage [stage_after [get_cells $div2_stage] clk_core]
}
check_max "re hand-off" "capture flops to clk_div2 stage, [llength $capture_cells] to [llength $div2_stage] flops" \
  [pair_skew [stage_arrivals $capture_cells] [stage_arrivals $div2_stage]] $skew_limit
check_max "re hand-off" "clk_div2 stage to first clk_core stage, [llength $div2_stage] to [llength $core_stage] flops" \
  [pair_skew [stage_arrivals $div2_stage] [stage_arrivals $core_stage]] $skew_limit

# DIVIDERS
foreach name {div2 div4} {
  set flop [get_cells -quiet "u_clock_reset.u_clock_div.${name}_q\$_DFF_P_"]
  set root [get_pins -quiet "u_clock_reset.u_clock_div.u_${name}_buf/Y"]
  set flop_arrival {}
  if {[llength $flop]} {
    foreach pin [get_pins -of_objects $flop] {
      if {[get_property $pin is_register_clock]} {
        lappend flop_arrival [arrival $pin]
      }
    }
  }
  note divider "${name}_q clock pin" $flop_arrival
  note divider "clk_$name root" [lmap pin $root { arrival $pin }]
}

# SRAM CLOCKS
# An SRAM is compared with the flops that launch into its inputs, since hold at the SRAM pins
# depends on that difference.
set sram_checked 0
foreach sram $sram_cells {
  set name [get_full_name $sram]
  set clock_pin [get_pins -quiet $name/clk]
  set data_pins {}
  foreach pin [get_pins -quiet -filter "direction == input" $name/*] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend data_pins $pin
    }
  }
  if {![llength $clock_pin] || ![llength $data_pins]} {
    row sram "$name pins" "none" "-" FAIL
    continue
  }
  set drivers {}
  foreach pin [get_fanin -flat -startpoints_only -to $data_pins] {
    set instance [instance_of $pin]
    if {[dict exists $sink_arrival $instance]} {
      lappend drivers [dict get $sink_arrival $instance]
    }
  }
  set sram_arrival [arrival $clock_pin]
  set skew [pair_skew [list $sram_arrival] $drivers]
  incr sram_checked
  check_max sram "$name at [format %.1f $sram_arrival], [llength $drivers] drivers" $skew $skew_limit
}
if {!$sram_checked} {
  row sram "SRAM clock pins" "none" "-" FAIL
}

# TABLE
file mkdir $report_dir
set report [open $report_dir/clock_$corner.rpt w]
set header [format "%-11s %-62s %-18s %-18s %s" section figure "value (ps)" target verdict]
foreach channel [list stdout $report] {
  puts $channel "clock tree at $corner"
  puts $channel $header
  foreach row $rows {
    puts $channel [format "%-11s %-62s %-18s %-18s %s" {*}$row]
  }
  puts $channel "[llength $rows] figures, $failures failed"
}
close $report

if {$failures} {
  exit 1
}
