# ECO on the routed top, repaired and routed again in its own database
source flow/common/open.tcl
source flow/shilka_evb/clocks.tcl
source flow/shilka_evb/eco_procs.tcl
set start_time [clock seconds]
read_libraries
read_db $out/5_2_route.odb
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Parasitics
# Unchanged nets keep the previous stage's extraction, and the nets that
# repair makes or changes get placement estimates.
set_parasitics
estimate_parasitics -placement
read_extracted 5_3_eco
set ::clock_tree_built 1
read_flow_constraints
eco_report 5_4_eco_before

# Repair on the extracted wires
remove_fillers
set nets_before [net_signatures]
set masters_before [cell_masters]
global_route -start_incremental
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_setup $setup_margin
repair_hold_in_fences $hold_margin

# Legalize new and resized cells only
set block [ord::get_db_block]
lassign [legalize_changed $masters_before] added resized
check_placement -verbose

set changed [changed_nets $nets_before [net_signatures]]
flow_note "ECO: $added cells added, $resized resized, [llength $changed] nets changed"

# Routing of the changed nets
# Only the changed nets lose their wires. Every other net keeps the wires of
# the routed top, which the router takes back as they are.
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/5_4_congestion.rpt

if {[llength $changed]} {
  set drc_report $out/reports/5_4_eco_route_drc.rpt
  set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1]
  file delete $drc_report
  detailed_route {*}$route_args
  for {set round 0} {$round < $antenna_route_rounds && [check_antennas]} {incr round} {
    repair_antennas_placed -routed -ratio_margin $antenna_ratio_margin
    place_stray_diodes
    file delete $drc_report
    detailed_route {*}$route_args
  }
  if {[check_antennas -report_file $out/reports/5_4_antennas_rounds.rpt]} {
    upsize_antenna_gates $out/reports/5_4_antennas_rounds.rpt
    file delete $drc_report
    detailed_route {*}$route_args
  }
  set violations [router_violations $drc_report]
  flow_note "ECO routing: $violations violations"
  if {$violations} {
    flow_fail "the ECO's routing left $violations violations, see $drc_report"
  }
  check_stray_diodes $masters_before
} else {
  flow_note "ECO: nothing to repair, the routed top passes through unchanged"
}
if {[check_antennas -report_file $out/reports/5_4_antennas.rpt]} {
  flow_fail "antenna violations remain after the ECO, see $out/reports/5_4_antennas.rpt"
}
if {![design_is_routed]} {
  flow_fail "unrouted nets remain after the ECO"
}
save_stage 5_4_eco_route

# Extracted figures after the ECO, with the database already written
define_process_corner -ext_model_index 0 nominal
extract_routed 5_4_eco_route
eco_report 5_4_eco_route
report_top_clocks 5_4_eco_route
flow_note "ECO: [expr {[clock seconds] - $start_time}] s"
