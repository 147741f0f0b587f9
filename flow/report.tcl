set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $stage_dir/$report_name.rpt w]

# SLACK BY CLOCK
set design_worst 0.0
set design_total 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr ends
  }
  puts $report [format "clock %-10s wns %8.1f ps  tns %10.1f ps  failing ends %d" $name $worst $total $ends]
  set design_worst [expr {min($design_worst, $worst)}]
  set design_total [expr {$design_total + $total}]
}
puts $report [format "design wns %.1f ps, tns %.1f ps" $design_worst $design_total]

# CELLS AND AREA
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
puts $report [format "outline %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "cells %d (and %d taps), SLVT %d (%.1f%%)" $cells $taps $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%% of the rows" \
  $cell_area $macro_area [expr {100.0 * $cell_area / $row_area}]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/${report_name}_paths.rpt
report_design_area >> $stage_dir/$report_name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${report_name}_electrical.rpt
