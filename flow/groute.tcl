source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_opt_config -limit_sizing_leakage $repair_leakage_limit
if {$repair_vt_swap} {
  repair_timing -setup -setup_margin $repair_setup_margin
} else {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
}
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options

# SCAN ENABLE
# Both modes hold scan_en constant, so no repair saw the slew of its tree,
# which switches when the tester enters and leaves shift; sign-off found 21
# pins of it over the limit in r11. Its tree is repaired with the case
# analysis lifted, and kept from later sizing.
set scan_enable [get_ports -quiet $scan_enable_port]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
  set tree_cells {}
  set nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ![$master isSequential] && [$master getType] eq "CORE"
          && [regexp {^(BUF|INV|HB)} [$master getName]] && $inst ni $tree_cells} {
        lappend tree_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach inst $tree_cells {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
  puts "scan enable tree: [llength $tree_cells] cells kept"
}

# PORT BUFFERS
# Every input that switches needs a buffer of its own. Repair takes some of
# those out again, so an input that still meets logic gets one here.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set pattern [string map {[ \\[ ] \\]} [$net getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $pattern] -buffer_name port_buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers inserted"
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

# ANTENNAS
repair_antennas
check_antennas -report_file $stage_dir/antenna.rpt

# REPORTS
check_placement -verbose
estimate_parasitics -global_routing
set report_name summary
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
