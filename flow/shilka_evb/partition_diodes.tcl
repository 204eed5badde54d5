# Waypoints up the south spine and antenna diodes beside the partitions, a
# stage of their own
# The repairs at global route stop with an inconsistent parasitics state when
# the diodes are made in the same session, so they are saved first.
source flow/common/open.tcl
load_database 4_cts
set_routing_layers -signal [join $signal_layers -]

# Waypoints at the south spine's mouth
# Nets from the south-edge ports to logic or partition pins beyond the south
# spine run up the spine and along the band, but repair buffers a long wire
# along its straight line, which crosses partition 1 or 3, far from any row.
# A buffer where the spine meets the band splits each such net into two legs
# that repair can follow.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_box [[$block findInst u_group1] getBBox]
set east_box [[$block findInst u_group3] getBBox]
set spine_x0 [$west_box xMax]
set spine_x1 [$east_box xMin]
set band_y0 [$west_box yMax]
set waypoint_x [expr {($spine_x0 + $spine_x1) / 2}]
set waypoint_y [expr {$band_y0 + round(10.0 * $units)}]
set waypoint_master [[ord::get_db] findMaster $waypoint_buffer]
proc in_south_spine {iterm} {
  global spine_x0 spine_x1 band_y0
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [expr {$x >= $spine_x0 && $x <= $spine_x1 && $y < $band_y0}]
}
set waypoints 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inside [in_south_spine $driver]
  set moved {}
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    if {[in_south_spine $load] != $driver_inside} {
      lappend moved $load
    }
  }
  if {![llength $moved]} continue
  set buffer [odb::dbInst_create $block $waypoint_master south_waypoint_$waypoints]
  set leg [odb::dbNet_create $block south_waypoint_net_$waypoints]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leg
  foreach load $moved {
    $load disconnect
    $load connect $leg
  }
  $buffer setLocation $waypoint_x $waypoint_y
  $buffer setPlacementStatus PLACED
  incr waypoints
}
flow_note "$waypoints nets split at the south spine's mouth"

# Antenna diodes at the partitions
# The partition's abstract carries no antenna values, so the router can't see
# a long top wire on a gate inside it, nor one on a top gate that it drives. A
# diode goes beside the driver of every partition input and beside every gate
# that a partition output drives. A driver's diode protects the gates inside
# only from the layer that joins it to them, and the top's wire can reach the
# pin below that layer, so the partition puts its own diode beside each of
# its inputs and each gate that an input drives (flow/evb_group/diodes.tcl).
# The source links' port buffers sit in the edge channels about 10 um from
# their partition pins, so their short wires get none here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
foreach mterm [$diode getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set diode_pin [$mterm getName]
  }
}
set diodes 0
set port_inputs 0
set edge_buffers 0
proc add_diode {net location} {
  global block diode diode_pin diodes
  set inst [odb::dbInst_create $block $diode partition_antenna_$diodes]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
  incr diodes
}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$pin getIoType] eq "INPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        incr port_inputs
        continue
      }
      if {[[$driver getInst] getGroup] ne "NULL"} {
        incr edge_buffers
        continue
      }
      add_diode $net [[$driver getInst] getLocation]
    } else {
      foreach load [$net getITerms] {
        if {$load eq $pin || [[$load getInst] getMaster] eq $diode} continue
        if {![$load isInputSignal]} continue
        if {[[$load getInst] getGroup] ne "NULL"} {
          incr edge_buffers
          continue
        }
        add_diode $net [[$load getInst] getLocation]
      }
    }
  }
}
flow_note "$diodes antenna diodes at the partitions; $edge_buffers pins beside an edge channel buffer and\
  $port_inputs partition inputs straight from ports left without"
global_connect
legalize
check_placement -verbose

save_stage 4_1_diodes
