# Pin sides of the evb_group partition, placed again once the cells are placed

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# A later implementation puts every signal pin back where the released
# layout has it, so the top's wiring and the abstract carry over.
if {[info exists released_pin_order]} {
  place_released_pins $released_pin_order $pin_depth
  return
}

set block [ord::get_db_block]
set pin_units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $pin_units}]

# Free edge spans beside the banks: the west edge between bank 1 (south) and
# bank 0 (north), and the south edge east of bank 1.
set west_low 0.0
set west_high [expr {[$die dy] / $pin_units}]
set south_free 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match [lindex $bank_patterns 0] [$inst getName]]} {
    set west_high [expr {[$box yMin] / $pin_units - $macro_halo - 5.0}]
  } elseif {[string match [lindex $bank_patterns 1] [$inst getName]]} {
    set west_low [expr {[$box yMax] / $pin_units + $macro_halo + 5.0}]
    set south_free [expr {[$box xMax] / $pin_units + $macro_halo + 5.0}]
  }
}

# Source links on the west edge between the banks; control, reset and scan
# pins on the south edge east of bank 1, and the walk pins east of them toward
# the south-east corner, where the index unit and the walk engine sit.
set walk_end [expr {$die_width - 2 * $clock_pin_inset}]
set control_start $south_free
set control_end [expr {$south_free + 0.42 * ($walk_end - $south_free)}]
set walk_start [expr {$control_end + 2.0}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names $south_control_pins] -region bottom:$control_start-$control_end
set_io_pin_constraint -pin_names [port_names $south_walk_pins] -region bottom:$walk_start-$walk_end

# The clock pin sits on the band edge near the inner corner, where the top's
# clock branch arrives.
set_io_pin_constraint -pin_names $clock_pin \
  -region bottom:[expr {$die_width - $clock_pin_inset - 2.0}]-[expr {$die_width - $clock_pin_inset + 2.0}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance 2 -min_distance_in_tracks
