# Global route of the top, with antenna diodes at the partitions and repair on routed parasitics
source flow/common/open.tcl
source flow/shilka_evb/clocks.tcl
load_clocked_database 4_cts placement
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Antenna diodes at the partitions
# The partition's abstract carries no antenna values, so the router can't see
# a long top wire on a gate inside it, nor one on a top gate that it drives. A
# diode goes beside the driver of every partition input and beside every gate
# that a partition output drives. The source links' port buffers sit in the
# edge channels about 10 um from their partition pins, so their short wires
# get none.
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

# Routing resources
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_routed
report_top_clocks 5_1_routed

# Repair
# Cells that repair adds or moves are rerouted incrementally.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $out/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_top_clocks 5_1_grt
check_constrained
write_guides $out/5_1_grt.guide
save_stage 5_1_grt
