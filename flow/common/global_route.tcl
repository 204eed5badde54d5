# Global route, repair on routed parasitics and antenna repair
source flow/common/open.tcl
load_clocked_database 4_1_diodes placement
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Routing resources
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_routed

# Repair
# Cells that repair adds or moves are rerouted incrementally.
repair_design -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin
repair_setup_ports -setup_margin $grt_setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# Diodes beside the gates that repair put on the inputs
# Hold repair can put a delay cell between an input pin and the gate that the
# diode stage seated a diode beside, so each such new gate gets one too.
set unseated_diodes {}
global_route -start_incremental
lassign [input_gate_diodes antenna_repair_gate] added unseated
global_connect
if {$unseated} {
  legalize_unseated_diodes
}
global_route -end_incremental
flow_note "$added antenna diodes beside gates that repair put on the inputs, $unseated of them legalized"

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $out/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_tree 5_1_grt
check_constrained
write_guides $out/5_1_grt.guide
save_stage 5_1_grt
