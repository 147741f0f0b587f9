set report [open $stage_dir/${report_name}_corners.rpt w]

# SLACK BY CORNER
foreach corner $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  puts $report [format "corner %s  setup wns %8.1f ps  hold wns %8.1f ps" $corner \
    [worst_slack -max {*}$corner_args] [worst_slack -min {*}$corner_args]]
}
close $report

# TREE
foreach corner $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  report_clock_latency {*}$corner_args >> $stage_dir/${report_name}_corners.rpt
  report_clock_skew {*}$corner_args >> $stage_dir/${report_name}_corners.rpt
}
