# Pin sides of the top shilka_evb, placed again once the cells are placed

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}

proc source_ports {first last} {
  set names {}
  for {set source $first} {$source <= $last} {incr source} {
    set index [expr {$source - 1}]
    lappend names "src_valid\[$index\]" "src_ready\[$index\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "src_data\[[expr {8 * $index + $bit}]\]"
    }
  }
  return $names
}

# Source links face the partition that serves them: 1 to 8 on the west edge,
# 9 to 16 on the east edge.
foreach {first last partition side} {1 4 u_group0 left 5 8 u_group1 left 9 12 u_group2 right 13 16 u_group3 right} {
  lassign [instance_box $partition] x0 y0 x1 y1
  set_io_pin_constraint -pin_names [source_ports $first $last] -region $side:$y0-$y1
}

# The event output and the register port leave on the north edge over the
# spine, where their logic sits.
lassign [instance_box u_group0] west_x0 west_y0 west_x1 west_y1
lassign [instance_box u_group2] east_x0 east_y0 east_x1 east_y1
set_io_pin_constraint -pin_names [port_names $north_ports] \
  -region top:$west_x1-$east_x0

# Clocks, resets, spill gate and scan enter on the south edge across the
# south spine, which the core clock runs up to the band. The clock pins are
# placed first, on track, and the other pins keep a clearance from each,
# since the clock nets carry the tree's wider rule.
lassign [instance_box u_group1] - - south_spine_x0
lassign [instance_box u_group3] south_spine_x1
set south_middle [expr {($south_spine_x0 + $south_spine_x1) / 2.0}]
set exclusions {}
foreach {clock offset} $south_clock_pins {
  set x [expr {round(($south_middle + $offset) / $south_pin_pitch) * $south_pin_pitch}]
  place_pin -pin_name $clock -layer [lindex $pin_layers 1 0] -location [list $x 0.0] \
    -pin_size $south_pin_size -force_to_die_boundary
  lappend exclusions -exclude bottom:[expr {$x - $clock_pin_clearance}]-[expr {$x + $clock_pin_clearance}]
}
set south_margin 2.0
set_io_pin_constraint -pin_names [port_names {*_rst_n spill_gate scan_en test_mode scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$south_spine_x0 + $south_margin}]-[expr {$south_spine_x1 - $south_margin}]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance 2 -min_distance_in_tracks {*}$exclusions
