# Global route of the top and repair on routed parasitics
source flow/common/open.tcl
source flow/shilka_evb/clocks.tcl
source flow/shilka_evb/eco_procs.tcl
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
report_top_clocks 5_1_routed

# Repair
# Cells that repair adds or moves are rerouted incrementally. With the top
# placed by clock domain, no net but the source links runs round a partition,
# so electrical repair works on the routed estimates here too. The estimates
# put some long nets well inside the limits that the extraction finds over
# them: single gates driving 770 to 930 um in the band read 2.8 to 3.3 ns of
# slew once routed, at 20% and at 40% margins alike. So every wire longer
# than the given length is buffered as well.
set masters_before [cell_masters]
repair_design -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin \
  -max_wire_length $grt_max_wire_length
# Setup is repaired with a margin, since the extraction read the worst paths
# about 0.2 ns slower than the routed estimates here.
repair_setup $grt_setup_margin
repair_hold $hold_margin
global_route -start_incremental
# Repair buffers long wires along their straight line, which can cross a
# partition, so some land far from any row. Only they and the resized cells
# move: with every cell free, legalization pushed logic and clock buffers
# up to 300 um along the crowded strip under the north partitions (+9% of
# HPWL), and the worst core_clk path fell from +0.28 to -0.93 ns.
lassign [legalize_changed $masters_before] added resized
flow_note "repair at global route: $added cells added, $resized resized"
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# Antennas
repair_antennas_placed -iterations $antenna_iterations
check_placement -verbose
check_antennas -report_file $out/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_top_clocks 5_1_grt
check_constrained
write_guides $out/5_1_grt.guide
save_stage 5_1_grt
