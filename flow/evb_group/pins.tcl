# Pin sides of the evb_group partition, placed again once the cells are placed

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# Source links on the west edge; walk pins on the south edge toward the
# south-east corner, where the index unit and the walk engine sit; control,
# reset and scan pins on the south edge further west.
set control_start [expr {$die_width * 0.05}]
set control_end [expr {$die_width * 0.40}]
set walk_start [expr {$die_width * 0.42}]
set walk_end [expr {$die_width - 2 * $clock_pin_inset}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $south_control_pins] -region bottom:$control_start-$control_end
set_io_pin_constraint -pin_names [port_names $south_walk_pins] -region bottom:$walk_start-$walk_end

# The clock pin sits on the band edge near the inner corner, where the top's
# clock branch arrives.
set_io_pin_constraint -pin_names $clock_pin \
  -region bottom:[expr {$die_width - $clock_pin_inset - 2.0}]-[expr {$die_width - $clock_pin_inset + 2.0}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance 2 -min_distance_in_tracks
