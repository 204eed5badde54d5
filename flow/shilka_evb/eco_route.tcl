# Detailed route of the top after the ECO, along its global routes, and the
# extracted figures that sign-off will read
source flow/common/open.tcl
source flow/shilka_evb/clocks.tcl
source flow/shilka_evb/eco_procs.tcl
read_libraries
read_db $out/5_3_eco.odb
set_routing_layers -signal [join $signal_layers -]
if {![grt::have_routes]} {
  flow_fail "5_3_eco.odb holds no global routes"
}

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
