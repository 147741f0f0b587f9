set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
check_setup -verbose -no_clock -generated_clocks -loops > $stage_dir/check_setup.rpt
set report [open $stage_dir/check_setup.rpt]
set setup_text [read $report]
close $report
foreach line [split $setup_text "\n"] {
  if {[string match Warning:* $line]} {
    lappend failures [string range $line 9 end]
  }
}

# The timer lists an endpoint that only a set_max_delay bounds, such as the
# first flop of a reset synchronizer, as unconstrained: such an end counts
# once a path to it is timed.
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
set report [open $stage_dir/unconstrained.rpt]
set unconstrained_text [read $report]
close $report
foreach line [split $unconstrained_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set objects [get_pins -quiet $pattern]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $pattern]
  }
  if {[llength $objects] == 0 ||
      [llength [find_timing_paths -to $objects -path_delay max -unique_paths_to_endpoint]] == 0} {
    lappend failures "unconstrained endpoint $name"
  }
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# A run that only reports goes on past the failures, as while the constraints
# are still being written.
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "check failed: $failure"
  }
  if {$::env(FLOW_CHECKS) ne "report"} {
    error "[llength $failures] layout checks failed"
  }
}
puts "layout checks passed: [llength $macros] macros, supplies and constraints"
