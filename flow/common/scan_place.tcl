# Rough placement, pin order and scan stitching
source flow/common/open.tcl
load_database 2_floorplan
set_routing_layers -signal [join $signal_layers -]

# Rough placement
# A first placement without pins gives the pins and the scan chains their order.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

# Scan chains
source flow/common/scan_chains.tcl
source flow/$level/scan.tcl
finish_scan_chains

save_stage 3_1_scan
