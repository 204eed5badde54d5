# Detailed route and antenna repair on the real wires
source flow/common/open.tcl
read_libraries
read_db $out/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -]
if {![grt::have_routes]} {
  flow_fail "5_1_grt.odb holds no global routes"
}

set route_args [list -droute_end_iter $route_end_iteration -output_drc $out/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each repair round reroutes only the nets whose diodes it placed.
# A level may give the repair a ratio margin (antenna_ratio_margin, percent)
# and more rounds than three (antenna_route_rounds).
set antenna_options {}
if {[info exists antenna_ratio_margin]} {
  lappend antenna_options -ratio_margin $antenna_ratio_margin
}
set antenna_rounds 3
if {[info exists antenna_route_rounds]} {
  set antenna_rounds $antenna_route_rounds
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas_placed -routed {*}$antenna_options
  place_stray_diodes
  detailed_route {*}$route_args
}

# A gate that the diodes' rounds leave over the ratio gets a larger gate: the
# repair places each diode beside its gate only where a site is free, and in
# crowded rows the legalizer puts it tens of micrometres off, joined to the
# net beyond the violating piece of wire. The gate is swapped for the next
# size of its function whose input area brings the ratio 15% under the
# limit. Every other cell stays where it is, and only the nets on the
# swapped cells are routed again.
if {[check_antennas -report_file $out/reports/5_2_antennas_rounds.rpt]} {
  upsize_antenna_gates $out/reports/5_2_antennas_rounds.rpt
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/5_2_antennas.rpt

if {![design_is_routed]} {
  flow_fail "unrouted nets remain"
}
save_stage 5_2_route
