# Routing of the top after the ECO, in a database read from the ECO's DEF,
# and the extracted figures that sign-off will read
source flow/common/open.tcl
read_physical
source flow/shilka_evb/clocks.tcl
source flow/shilka_evb/eco_procs.tcl
read_libraries
read_def $out/5_3_eco.def
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# With the constraints read, the global router finds the clock nets and
# routes them first, as at the routing stage.
set_parasitics
set ::clock_tree_built 1
read_flow_constraints

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/5_4_congestion.rpt -verbose

set route_args [list -droute_end_iter $route_end_iteration -output_drc $out/reports/5_4_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/5_4_antennas.rpt
if {![design_is_routed]} {
  flow_fail "unrouted nets remain after the ECO"
}

define_process_corner -ext_model_index 0 nominal
set_parasitics
extract_routed 5_4_eco_route
set ::clock_tree_built 1
read_flow_constraints
eco_report 5_4_eco_route
save_stage 5_4_eco_route
