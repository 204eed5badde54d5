# Span limit: repair on the extracted wires, fill and the final partition
#
# Unchanged nets keep their extraction from the routed ECO, and the nets that
# repair makes or changes get placement estimates. Repair may only add or
# resize cells: every cell of release 1.1 stays where it is, and only the
# nets that repair changes are routed again. With nothing to repair the
# routed ECO passes through unchanged. Then fill, the final database, its
# netlist and its extraction, as for the release's own final stage.
source flow/common/open.tcl
source flow/shilka_evb/eco_procs.tcl
# Capacitance of the extracted wires by corner, as sign-off scales it (the
# top's ECO reads the same)
array set spef_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
set start_time [clock seconds]
read_libraries
read_db $out/5_5_span_route.odb
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
set_parasitics
estimate_parasitics -placement
read_extracted 5_5_span_route
set ::clock_tree_built 1
read_flow_constraints
eco_report 5_6_span_before

set block [ord::get_db_block]
set nets_before [net_signatures]
set masters_before [cell_masters]
set locations_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}
# Repair aims at what the change breaks. Release 1.1's nets passed sign-off as
# they are, so the margins are those of the top's ECO on extracted wires (10%
# of slew and load) and of hold on extracted wires (0.03 ns), not the wider
# ones that the flow's stages need against global-route estimates.
set span_repair_margin 10
set span_hold_margin 0.03
global_route -start_incremental
repair_design -slew_margin $span_repair_margin -cap_margin $span_repair_margin
repair_setup $grt_setup_margin
repair_hold $span_hold_margin

set held {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {$added || $resized} {
  detailed_placement -max_displacement {200 100}
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_nets $nets_before [net_signatures]]
flow_note "span limit repair: $added cells added, $resized resized, [llength $changed] nets changed"
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/5_6_congestion.rpt
if {[llength $changed]} {
  set drc_report $out/reports/5_6_span_repair_drc.rpt
  set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1]
  file delete $drc_report
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_placed -routed
    place_stray_diodes
    file delete $drc_report
    detailed_route {*}$route_args
  }
  set violations [router_violations $drc_report]
  if {$violations} {
    flow_fail "the repair's routing left $violations violations, see $drc_report"
  }
}
if {[check_antennas -report_file $out/reports/5_6_antennas.rpt]} {
  flow_fail "antenna violations remain after the repair, see $out/reports/5_6_antennas.rpt"
}
if {![design_is_routed]} {
  flow_fail "unrouted nets remain after the repair"
}

# Fill, as in the release's final stage
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  flow_fail "$moved cells moved in repair"
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# Timing on extracted parasitics, as in the release's final stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
read_flow_constraints
report_stage 6_final
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_electrical.rpt
check_constrained

# The five worst paths through the new logic, with drivers, loads and slews:
# setup at the slow corner, hold at the fast one
set span_nets [get_nets {span_in_window span_move_base_n span_valid_d u_alloc.span_hold}]
foreach {kind corner} {max slow min fast} {
  report_checks -path_delay $kind -through $span_nets -corner $corner -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 3 > $out/reports/6_final_span_paths_$kind.rpt
}
flow_note "span limit repair and final: [expr {[clock seconds] - $start_time}] s"
