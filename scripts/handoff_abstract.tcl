# Hand-off abstract and netlists of one level, from its final database
source flow/common/open.tcl

set views $::env(HANDOFF_VIEWS)
set open_layers $::env(HANDOFF_OPEN_LAYERS)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Netlists
# The LVS netlist keeps the supply pins on every cell and block. Fill cells
# hold no devices and stay out of both.
write_verilog -remove_cells $fill_cells $views/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${level}_pg.v

# Abstract
# Every occupied layer is obstructed whole. A layer left open for chip power
# keeps only the level's own shapes on it: the supply pins, which the abstract
# writer gives as pin shapes, and any supply shape outside them as an
# obstruction.
write_abstract_lef -bloat_occupied_layers $out/${level}_bloated.lef

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

set obstructions {}
foreach layer $open_layers {
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set own {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![inside_any $rect $pin_boxes]} {
          lappend own $rect
        }
      }
    }
  }

  # Signal wiring on an open layer would need its own obstructions, and the
  # flow routes no signal there, so the abstract stops instead.
  set decoder [odb::dbWireDecoder]
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set wire_layer [$decoder getLayer]
      if {$wire_layer ne "NULL" && [$wire_layer getName] eq $layer} {
        lappend routed [$net getName]
        break
      }
    }
  }
  if {[llength $routed]} {
    flow_fail "[llength $routed] signal nets are routed on $layer, such as [lrange $routed 0 4]"
  }
  dict set obstructions $layer $own
  flow_note "$layer: [llength $pin_boxes] supply pin shapes, [llength $own] other shapes obstructed"
}

set handle [open $out/${level}_bloated.lef]
set lines [split [read $handle] "\n"]
close $handle
set result {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set skipping [expr {$name in $open_layers}]
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    dict for {layer boxes} $obstructions {
      if {![llength $boxes]} continue
      lappend result "    LAYER $layer ;"
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend result [format "     RECT  %g %g %g %g ;" [expr {$x0 / $units}] [expr {$y0 / $units}] \
          [expr {$x1 / $units}] [expr {$y1 / $units}]]
      }
    }
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend result $line
  }
}
set handle [open $views/$level.lef w]
puts -nonewline $handle [join $result "\n"]
close $handle
file delete $out/${level}_bloated.lef
flow_note "wrote $views/$level.lef, $views/$level.v and $views/${level}_pg.v"
