# ECO on the routed top: electrical and timing repair on extracted parasitics
#
# Repair at global route works on estimated wires. Detailed routing makes some
# nets longer, so the remaining slew, load and setup misses are repaired here
# on the extracted wires of the routed layout, scaled by corner as sign-off
# scales them. The next stage (eco_route.tcl) routes the top again.
source flow/common/open.tcl
source flow/shilka_evb/clocks.tcl
read_libraries
read_db $out/5_2_route.odb
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

source flow/shilka_evb/eco_procs.tcl

file mkdir $out/scratch
define_process_corner -ext_model_index 0 nominal
set_parasitics
extract_routed 5_3_before
set ::clock_tree_built 1
read_flow_constraints
eco_report 5_3_before
set before [net_signatures]

# Repair on the extracted wires
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_in_fences $hold_margin
legalize -max_displacement {1300 800}
set after [net_signatures]
set changed 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    incr changed
  }
}
flow_note "ECO: $changed nets changed"

# Routing again, global and detailed
# The router can't take the routed layout back in: it stops on the jogs that
# it wrote at the partitions' and ports' off-track pins (DRT-1010, a
# non-orthogonal wire), and with those nets unrouted too, its first pass
# read 209,164 violations, shorts on Metal3 and minimum area on Metal2 among
# the wires it kept. So every wire goes, and the top is routed again as at
# its routing stages, from a database of its own: in this database, with its
# wires removed, detailed routing stopped with a segmentation fault in its
# connectivity check, with the ECO's changes and without them
# (runs/route-4.rst). The next stage reads the layout from DEF instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_stage 5_3_eco
save_stage 5_3_eco
write_def $out/5_3_eco.def
