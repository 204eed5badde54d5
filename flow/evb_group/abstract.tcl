# Early abstract of the placed partition for the top: LEF once, Liberty one corner a session
source flow/common/open.tcl

# One corner a session, or every view would take the slow clock-to-output
set corner $::env(FLOW_CORNER)
read_libraries [list $corner]
read_db $out/3_place.odb

# The views are written from the flow's constraints without the port driver,
# which write_timing_model would otherwise count into every arc.
set ::flow_timing_view 1
read_flow_constraints
set_parasitics
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name evb_group_$corner -cell_name evb_group $out/abstract/evb_group_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/evb_group.lef
}
