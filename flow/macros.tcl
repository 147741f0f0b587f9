set sram_64 [[ord::get_db] findMaster fakeram_256x64]
set sram_128 [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_64 getWidth] / double($dbu)}]
set capture_height [expr {[$sram_64 getHeight] / double($dbu)}]
set buffer_height [expr {[$sram_128 getHeight] / double($dbu)}]

# SRAM pins are 24 nm squares on M4 at the macro's edge, reached only where an
# M4 track (y) and an M5 track (x) cross them, so the origin goes to a common
# multiple of the site or row and the track pitch.
proc place_on_grid {name x y orientation} {
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

proc macros_named {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# LANES
# South-row lanes stand R0 and north-row lanes MX, so every pin edge faces the
# spine. The rows lie in the spine alone, so the lanes are placed in the
# database, outside the core.
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  set column_x($lane) [expr {round(($edge_margin + $column * ($lane_width + $channel)) / $step_x) * $step_x}]
  set inst [$block findInst u_lane_$lane]
  if {$lane < 4} {
    $inst setOrient R0
    $inst setLocation [expr {round($column_x($lane) * $dbu)}] 0
  } else {
    $inst setOrient MX
    $inst setLocation [expr {round($column_x($lane) * $dbu)}] [expr {round(($die_height - $lane_height) * $dbu)}]
  }
  $inst setPlacementStatus FIRM
}

# CAPTURE SRAMS
# Each lane column holds a stack of two, the south lane's below.
lassign $capture_pin_span pin_begin pin_end
set stack_y [expr {$spine_bottom + ($spine_height - 2 * $capture_height) / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
  set name [macros_named u_capture_mem_$lane.*]
  set y [expr {$lane < 4 ? $stack_y : $stack_y + $capture_height}]
  if {$lane % 4 < 2} {
    place_on_grid $name [expr {$column_x($lane) + $pin_begin * $lane_width - $sram_width}] $y MY
  } else {
    place_on_grid $name [expr {$column_x($lane) + $pin_end * $lane_width}] $y R0
  }
}

# HYPOTHESIS BUFFERS
# Carrier c serves lanes 2c and 2c + 1, so its buffer stands over the channel
# between their columns, beside the buffer of the other row. Both face east,
# where the pass energies of the two lanes meet, and the west one keeps a gap
# for its pins.
set buffer_y [expr {$spine_bottom + ($spine_height - $buffer_height) / 2}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set name [macros_named u_hyp_accum_$carrier.*]
  set west_lane [expr {2 * $carrier}]
  set channel_middle [expr {$column_x($west_lane) + $lane_width + $channel / 2 + \
    [lindex $buffer_offsets [expr {$carrier % 2}]]}]
  if {$carrier < 2} {
    place_on_grid $name [expr {$channel_middle - $buffer_gap / 2 - $sram_width}] $buffer_y MY
  } else {
    place_on_grid $name [expr {$channel_middle + $buffer_gap / 2}] $buffer_y MY
  }
}

# ESTIMATE SRAMS
# Two back-to-back pairs either side of the die centre.
set estimate_srams [macros_named u_est_store.*]
set centre [expr {$die_width / 2}]
foreach {first second} $estimate_srams side {-1 1} {
  set pair_middle [expr {$centre + $side * $estimate_pair_offset}]
  place_on_grid $first [expr {$pair_middle - $pair_gap / 2 - $sram_width}] $buffer_y R0
  place_on_grid $second [expr {$pair_middle + $pair_gap / 2}] $buffer_y MY
}
