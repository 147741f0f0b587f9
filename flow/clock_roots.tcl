set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ANCHOR
set pin_box [[lindex [[$block findBTerm $clock_root_port] getBPins] 0] getBBox]
set anchor_x [expr {[$pin_box xMax] + round($clock_root_distance * $dbu)}]
set anchor_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set anchor_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $anchor_x && $anchor_x < [$box xMax] && [$box yMin] <= $anchor_y && $anchor_y < [$box yMax]} {
    set anchor_row $row
  }
}
if {$anchor_row eq ""} {
  error "no row under the clock root anchor at [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]"
}
set row_box [$anchor_row getBBox]
set site_width [[$anchor_row getSite] getWidth]
set row_y [$row_box yMin]
set row_orientation [$anchor_row getOrient]

# CELLS
set root_cells {}
foreach inst [$block getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend root_cells $inst
      break
    }
  }
}
if {[llength $root_cells] != $clock_root_count} {
  error "clock roots: [llength $root_cells] cells match, $clock_root_count expected"
}

# Placed cells of the row, such as taps, are stepped over.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}

# PLACEMENT
# The cells go side by side along the row, fixed before global placement so
# that their logic gathers round them.
set x [expr {[$row_box xMin] + (($anchor_x - [$row_box xMin]) / $site_width) * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]] \
    -orientation $row_orientation -status FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
puts "clock roots: [llength $root_cells] cells fixed from [format %.3f [expr {[$row_box xMin] / double($dbu)}]] um in the row at [format %.3f [expr {$row_y / double($dbu)}]] um"
