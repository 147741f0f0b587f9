set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(FLOW_STAGE_DIR)
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/$level.cfg.tcl
# A derivative's settings follow the release's.
if {[info exists ::env(FLOW_VARIANT_DIR)]} {
  source $::env(FLOW_VARIANT_DIR)/$level.cfg.tcl
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_views [split [string trim $::env(FLOW_MACRO_VIEWS)]]
foreach view $macro_views {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}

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

# Repair after the tree times the slow and fast corners together. A view of
# the lane is read in the corner's own version.
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set corner_args {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$corner_args \
        [lindex [lsort [glob [library_dir $group]/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach view $macro_views {
    if {[file extension $view] eq ".lib"} {
      read_liberty {*}$corner_args [regsub {_SS\.lib$} $view _$corner.lib]
    }
  }
}

# DESIGN
set design_input $::env(FLOW_INPUT)
if {[file extension $design_input] eq ".v"} {
  read_verilog $design_input
  link_design $level
} else {
  read_db $design_input
}

# Port delays count from the mean clock arrival once the tree is built.
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[info exists extra_layer_rc]} {
  foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG* SDF*}

# The delay cells are freed from the weak cells' bar, so that hold repair puts
# one where a chain of small buffers would stand.
unset_dont_use {HB*xp67_ASAP7*}

# TOOL SETTINGS
# Settings that only the installed router knows are kept with the tool notes.
set hold_repair_options {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
