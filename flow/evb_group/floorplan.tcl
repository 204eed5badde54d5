# Floorplan of the evb_group partition: outline, macros, pins, scan flops and power grid
source flow/common/open.tcl

# Netlist
read_physical
read_libraries
read_verilog $out/1_synth.v
link_design evb_group
read_flow_constraints

# Synthesis buffers
# ABC buffers every high fanout for an assumed load. They go now, and placement
# repair buffers again from real wire lengths.
remove_buffers

# Scan flops
# Every flip-flop becomes its scan twin before the outline is sized, so the
# first placement already holds the final cells. scan_replace fails once a
# power grid exists, so it runs first.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Macros by query
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set bank0 [find_macros [lindex $bank_patterns 0]]
set bank1 [find_macros [lindex $bank_patterns 1]]
set index [find_macros $index_pattern]
if {[llength $bank0] != 1 || [llength $bank1] != 1 || [llength $index] != 1} {
  flow_fail "expected one macro each for bank 0, bank 1 and the index, found\
    [llength $bank0], [llength $bank1] and [llength $index]"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set bank_width [microns [[$bank0 getMaster] getWidth]]
set bank_height [microns [[$bank0 getMaster] getHeight]]
set index_width [microns [[$index getMaster] getWidth]]
set index_height [microns [[$index getMaster] getHeight]]

# Macro boxes in a core of the given size, origin at the core's corner
# Bank 0 sits on the north edge at the west end, bank 1 on the south edge at
# the west end, and the index macro on the north edge at the east end. The
# logic fills the band between the banks and the east part of the core, so
# every macro pin faces open rows.
proc macro_boxes {width height} {
  global bank_width bank_height index_width index_height
  set bank0_y [expr {$height - $bank_height}]
  set bank1_y 0.0
  return [list \
    [list 0.0 $bank0_y $bank_width $height] \
    [list 0.0 $bank1_y $bank_width [expr {$bank1_y + $bank_height}]] \
    [list [expr {$width - $index_width}] [expr {$height - $index_height}] $width $height]]
}

# Outline
# The core is sized so that the standard cells fill the target share of the
# area left beside the macros and their halos, at the planned aspect ratio.
set site_width 0.48
set row_height 3.78
set cell_area [lindex [placeable_area 0.0] 0]
lassign $planned_outline planned_width planned_height
set aspect [expr {$planned_height / $planned_width}]
set core_width $planned_width
set core_height $planned_height
# Both north macros and their halos must fit side by side with a routing gap.
set minimum_width [expr {$bank_width + $index_width + 2 * $macro_halo + $north_gap}]
for {set pass 0} {$pass < 4} {incr pass} {
  set keepouts {}
  foreach box [macro_boxes $core_width $core_height] {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                           [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  set blocked [union_area $keepouts [list 0.0 0.0 $core_width $core_height]]
  set core_area [expr {$cell_area / $target_utilization + $blocked}]
  set core_width [expr {max(sqrt($core_area / $aspect), $minimum_width)}]
  set core_height [expr {$core_area / $core_width}]
}
lassign $core_margin margin_x margin_y
if {[llength $die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
} else {
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}
flow_note [format "cell area %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $cell_area $die_width $die_height $core_width $core_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# The macros' pins are on their bottom edge in R0. Bank 0 and the index face
# south toward the logic, and bank 1 is mirrored about x to face north toward
# it, so that each data bit of both banks has the same x and its bank
# multiplexer sits between the two pins.
# Each origin is rounded inward, x onto the vertical tracks so that the
# macro's pins line up with them, y onto the manufacturing grid.
lassign [macro_boxes $core_width $core_height] bank0_box bank1_box index_box
foreach {inst box orientation} [list $bank0 $bank0_box R0 $bank1 $bank1_box MX $index $index_box R0] {
  set x [expr {$margin_x + [lindex $box 0]}]
  set y [expr {$margin_y + [lindex $box 1]}]
  if {[lindex $box 0] > 0.0} {
    set x [expr {floor($x / 0.48) * 0.48}]
  } else {
    set x [expr {ceil($x / 0.48) * 0.48}]
  }
  if {[lindex $box 1] > 0.0} {
    set y [expr {floor($y * 200.0) / 200.0}]
  } else {
    set y [expr {round($y * 200.0) / 200.0}]
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -exact
  $inst setPlacementStatus FIRM
}
check_macros

# Halos
# Rows are cut around each macro, which keeps standard cells out of its halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10.0
lassign [placeable_area $macro_halo] cell_area free_area
flow_note [format "utilization %.1f%% of the core less macros and halos" \
  [expr {100.0 * $cell_area / $free_area}]]

# Pins
source flow/$level/pins.tcl

# Power grid
source flow/$level/pdn.tcl
check_supplies

# Margins without pins
# A level may keep signal wires out of the margins between its core and the
# die edges that hold no pins. A wire or via there reaches past the placed
# layout's abstract, on which the top is built, so the final abstract would
# differ from it.
if {[info exists routing_keepout_edges]} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach edge $routing_keepout_edges {
    switch $edge {
      north { set box [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] }
      east  { set box [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] }
      default { flow_fail "no routing keep-out for edge $edge" }
    }
    foreach layer $routing_keepout_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    }
  }
  flow_note "signal routing kept out of the $routing_keepout_edges margins on $routing_keepout_layers"
}

save_stage 2_floorplan
report_design_area
