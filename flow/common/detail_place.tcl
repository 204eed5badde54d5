# Detailed placement
source flow/common/open.tcl
load_database 3_2_gpl
set_routing_layers -signal [join $signal_layers -]

legalize
optimize_mirroring

# Legalizing moves cells off their timed places, so setup is repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_setup_ports -repair_tns 100
legalize
global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 3_place
check_constrained
save_stage 3_place
