# Span limit: extraction of the routed ECO and its timing before repair
# Extraction rewrites the wires of its session's database, so it runs alone,
# as for the top's ECO, and the repair reads its parasitics.
source flow/common/open.tcl
source flow/shilka_evb/eco_procs.tcl
# Capacitance of the extracted wires by corner, as sign-off scales it (the
# top's ECO reads the same)
array set spef_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
read_libraries
read_db $out/5_5_span_route.odb
define_process_corner -ext_model_index 0 nominal
set_parasitics
extract_routed 5_5_span_route
set ::clock_tree_built 1
read_flow_constraints
eco_report 5_5_span_route
report_checks -path_delay max -through [get_nets span_in_window] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 -group_path_count 5 -corner slow > $out/reports/5_5_span_paths_setup.rpt
report_checks -path_delay min -through [get_nets span_in_window] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 -group_path_count 5 -corner fast > $out/reports/5_5_span_paths_hold.rpt
file copy -force $out/scratch/5_5_span_route.spef $out/5_5_span_route.spef
