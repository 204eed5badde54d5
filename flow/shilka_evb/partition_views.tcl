# Timing views of the partition with its clock tree built, for the top's own tree, one corner a session

# The early abstract is written from the placed partition with ideal clocks,
# so its arcs leave out the partition's 2.1 to 2.4 ns of clock insertion and
# its clock pin carries the whole unbuffered clock net (4.5 pF). The top's
# tree and its timing repair read these views instead until the partition's
# hand-off views exist. FLOW_LEVEL is evb_group here, and FLOW_OUT its folder.
source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
read_libraries [list $corner]
read_db $out/4_cts.odb
set_parasitics
estimate_parasitics -placement

set ::clock_tree_built 1
set ::flow_timing_view 1
read_flow_constraints

file mkdir $views
write_timing_model -library_name evb_group_$corner -cell_name evb_group $views/evb_group_$corner.lib
