# Hand-off views of the routed partition for the top, one corner a session
source flow/common/open.tcl

# With several corners loaded, every timing view would take the slow
# clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries [list $corner]
read_db $out/6_final.odb
read_spef $out/6_final.spef

# The views are written from the flow's constraints without the port driver,
# which write_timing_model would otherwise count into every arc.
set ::clock_tree_built 1
set ::flow_timing_view 1
read_flow_constraints

set views $out/views
file mkdir $views
write_timing_model -library_name evb_group_$corner -cell_name evb_group $views/evb_group_$corner.lib
if {$corner ne "typ"} {
  exit
}

# Abstract, netlist and pin order
# Every occupied layer is obstructed whole, TopMetal1 too, so the top reaches
# the supply pins only from TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/evb_group.lef
write_verilog -remove_cells $fill_cells $views/evb_group.v

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  set distances [list \
    west [expr {$x - [$die xMin] / $units}] east [expr {[$die xMax] / $units - $x}] \
    south [expr {$y - [$die yMin] / $units}] north [expr {[$die yMax] / $units - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge $along [$bterm getName] $layer $x $y]
}

# Pins run west to east on the north and south edges and south to north on
# the west and east edges, in the partition's own frame.
set handle [open $views/evb_group.pins w]
puts $handle [format "# %-6s %5s %-24s %-10s %10s %10s" edge order pin layer x_um y_um]
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin side along name layer x y
    puts $handle [format "  %-6s %5d %-24s %-10s %10.3f %10.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $handle
flow_note "[llength $pins] signal pins written to $views/evb_group.pins"
