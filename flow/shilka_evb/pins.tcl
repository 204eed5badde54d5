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
set_io_pin_constraint -pin_names [port_names {evt_* reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
  -region top:$west_x1-$east_x0

# Clocks, resets, spill gate and scan enter on the south edge around the
# south channel, which the core clock runs up to the band.
lassign [instance_box u_group1] south_west_x0 south_west_y0 south_west_x1 south_west_y1
lassign [instance_box u_group3] south_east_x0 south_east_y0 south_east_x1 south_east_y1
set channel_middle [expr {($south_west_x1 + $south_east_x0) / 2.0}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$channel_middle - 2.0}]-[expr {$channel_middle + 2.0}]
set_io_pin_constraint -pin_names [port_names {out_clk reg_clk *_rst_n spill_gate scan_en test_mode scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$channel_middle - 150.0}]-[expr {$channel_middle + 150.0}]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance 1 -min_distance_in_tracks
