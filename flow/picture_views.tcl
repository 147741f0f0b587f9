set picture $::env(FLOW_PICTURE)
if {$picture ni {lane top spine}} {
  error "unknown picture '$picture', lane, top or spine expected"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [split [string trim $::env(FLOW_MACRO_VIEWS)]] {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
read_def $::env(FLOW_INPUT)

set block [ord::get_db_block]
set image $::env(FLOW_IMAGE)
set image_width $::env(FLOW_IMAGE_WIDTH)

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Outline in microns of the named instances.
proc outline {names} {
  set boxes {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lmap value [list $x0 $y0 $x1 $y1] {microns $value}
}

# SPINE
# The band between the lane rows, from the top of a south-row lane to the
# bottom of a north-row lane.
if {$picture eq "spine"} {
  set die [$block getDieArea]
  set spine_bottom [lindex [outline u_lane_0] 3]
  set spine_top [lindex [outline u_lane_4] 1]
  set area [list [microns [$die xMin]] $spine_bottom [microns [$die xMax]] $spine_top]

  set labels {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend labels [list u_capture_mem_$lane.u_sram.u_sram "capture $lane"]
  }
  for {set carrier 0} {$carrier < 4} {incr carrier} {
    lappend labels [list u_hyp_accum_$carrier.u_hyp_sram.u_sram "hyp $carrier"]
  }
  lappend labels [list {u_est_store.u_est_sram_0.u_sram u_est_store.u_est_sram_1.u_sram} "estimates"]
  lappend labels [list {u_est_store.u_est_sram_2.u_sram u_est_store.u_est_sram_3.u_sram} "estimates"]

  # The RE capture flops are found by name, and their branch by the names
  # that the tree stage gave its buffers.
  set re_flops {}
  set branch_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_re_capture.* $name]} {
      lappend re_flops $name
    } elseif {[string match early_* $name]} {
      lappend branch_cells $name
    }
  }
  if {![llength $re_flops] || ![llength $branch_cells]} {
    error "RE branch: [llength $re_flops] capture flops, [llength $branch_cells] buffers"
  }
  lassign [outline [concat $re_flops $branch_cells]] re_x0 re_y0 re_x1 re_y1
  puts "spine: [format {%.3f to %.3f} $spine_bottom $spine_top], RE branch [llength $re_flops] flops,\
    [llength $branch_cells] buffers"
}

# DRAWING
# Highlights and labels need the GUI, which runs here without a window.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$picture in {lane top}} {
    # Cells named in a list (an ECO's added cells) are drawn in a colour of their own.
    if {[info exists ::env(FLOW_HIGHLIGHT)]} {
      set names [split [string trim [read [open $::env(FLOW_HIGHLIGHT)]]] "\n"]
      if {![llength $names]} {
        error "no cell listed in $::env(FLOW_HIGHLIGHT)"
      }
      foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
          error "listed cell $name is not in the layout"
        }
        select -type Inst -name $name -highlight 1
      }
      puts "highlighted [llength $names] listed cells"
    }
    save_image -width $image_width $image
  } else {
    # Signal and supply wires would cover the SRAMs, so only clock nets are drawn.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false

    # RE branch
    select -type Inst -name "u_re_capture.*" -highlight 1
    select -type Inst -name "early_*" -highlight 4
    select -type Net -name "early_*" -highlight 4
    add_label -position [list [expr {$re_x1 + 3.0}] [expr {($re_y0 + $re_y1) / 2}]] -anchor "left center" \
      -color white -size 16 "RE capture"

    # SRAMs
    foreach label $labels {
      lassign $label names text
      lassign [outline $names] x0 y0 x1 y1
      add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
        -color white -size 14 $text
    }

    save_image -area $area -width $image_width $image
  }
} false
