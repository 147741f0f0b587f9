# PIN REGIONS
# Region bounds are expressions of the outline, so they follow its size.
foreach region $pin_regions {
  lassign $region patterns edge from to
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "no port matches $patterns"
    continue
  }
  set begin [format %.3f [expr $from]]
  set end [format %.3f [expr $to]]
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}

# PLACEMENT
set exclude_args {}
foreach span $pin_edge_exclude {
  lassign $span edge from to
  if {$from eq "*"} {
    lappend exclude_args -exclude $edge:*
  } else {
    lappend exclude_args -exclude [format %s:%.3f-%.3f $edge [expr $from] [expr $to]]
  }
}
lassign $pin_layers horizontal_layers vertical_layers
place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers \
  -min_distance $pin_min_distance -min_distance_in_tracks {*}$exclude_args
