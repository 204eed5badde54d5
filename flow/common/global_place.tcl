# Timing-driven global placement and repair
source flow/common/open.tcl
load_database 3_1_scan
set_routing_layers -signal [join $signal_layers -]

# Nets that the level keeps from the placer's own buffering
set held_nets [held_in_global_placement]
if {[llength $held_nets]} {
  set_dont_touch $held_nets
}
global_placement -timing_driven -density $place_density {*}$place_options
if {[llength $held_nets]} {
  unset_dont_touch $held_nets
}
estimate_parasitics -placement
report_stage 3_2_global_place

# Port buffers
# Each port that switches gets its own buffer next to the pin, so the level
# above sees one known driver or load there.
if {$port_buffer ne ""} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  if {[info procs create_fences] ne ""} {
    create_fences
  }
}

# Repair
repair_design
if {$tie_repair eq "placement"} {
  repair_tie_fanout sg13g2_tielo/L_LO
  repair_tie_fanout sg13g2_tiehi/L_HI
}
repair_setup_ports -repair_tns 100
estimate_parasitics -placement
report_stage 3_2_repaired
check_constrained

save_stage 3_2_gpl
