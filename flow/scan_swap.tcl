source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# The kit's scan flops have only QN, like the DFFHQN and DFFLQN flops they
# replace, so each swap keeps the polarity of the register.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_name [regsub {^DFF([HL])QNx([0-9])} [[$inst getMaster] getName] {SDF\1x\2}]
  set scan_master [$db findMaster $scan_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept ([join $kept { }])"

# SUPPLY PINS OF THE NEW CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# RESULTS
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
