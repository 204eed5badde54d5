# Read-back of a level's hand-off netlist, SPEF and Liberty at one corner, run by sta
source flow/common/open.tcl

set corner $::env(HANDOFF_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set liberty $::env(CHECK_LIBERTY)
set rtl_netlist $::env(CHECK_RTL_NETLIST)
if {$level eq "shilka_evb"} {
  set hardened_blocks [list evb_group $::env(HANDOFF_PARTITION_VIEWS)]
}
source scripts/handoff_ports.tcl

# Ports of the RTL, from the synthesized netlist
set rtl_ports [verilog_ports $rtl_netlist $level]
puts "NOTE  $rtl_netlist: [llength $rtl_ports] ports of $level"

# Netlist and SPEF
read_libraries [list $corner]
read_verilog $netlist
link_design $level
set netlist_ports {}
foreach port [verilog_ports $netlist $level] {
  dict set netlist_ports $port 1
}
set missing [missing_from $rtl_ports $netlist_ports]
check {[llength $missing] == 0} "$netlist has every RTL port (missing: [names_of $missing])"

read_spef $spef

proc net_loads {net} {
  if {$net in {NULL {}}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# An input port's net carries the port's name.
proc port_loads {port} {
  return [net_loads [get_nets -quiet [get_full_name $port]]]
}

set report $out/unannotated_$corner.rpt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle

# A driver with nothing on its net has no wire to annotate: an input that
# the logic leaves unread, an SRAM output that no logic reads, or a clock
# tree's dummy load. Any other unannotated driver fails.
set floating {}
set loaded {}
set partial 0
set in_list 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set in_list 0
    continue
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} continue
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set loads [port_loads $port]
  } else {
    set loads [net_loads [[get_pins $name] net]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    lappend floating $name
  }
}
puts "NOTE  $spef: [llength $floating] unannotated drivers with no load, listed in $report"
check {[llength $loaded] == 0 && $partial == 0} \
  "$spef annotates every driver with a load ([llength $loaded] unannotated[expr {[llength $loaded] ? ": [names_of $loaded]" : ""}], $partial partially)"

# Liberty
# Timing views have no arcs on a port that the logic holds constant (the
# test mode under case analysis, a tied output) or leaves unread; any other
# port without arcs fails.
set ::clock_tree_built 1
read_flow_constraints
read_liberty $liberty
set handle [open $liberty]
regexp {library\s*\(\s*"?([^")\s]+)} [read $handle 2000] -> library_name
close $handle
set library [sta::find_liberty $library_name]
set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
check {$cell ne "NULL"} "$liberty loads with a cell $level in library $library_name"
set liberty_ports {}
set timed {}
if {$cell ne "NULL"} {
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set liberty_ports [[$members next] name] 1
      }
    } else {
      dict set liberty_ports [$port name] 1
    }
  }
  foreach arc_set [$cell timing_arc_sets] {
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict set timed [$end name] 1
      }
    }
  }
}
set missing [missing_from $rtl_ports $liberty_ports]
check {[llength $missing] == 0} "$liberty has every RTL port (missing: [names_of $missing])"

set constant {}
set unread {}
set untimed {}
foreach name $rtl_ports {
  if {![dict exists $liberty_ports $name] || [dict exists $timed $name]} continue
  set port [get_ports $name]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  set loads [port_loads $port]
  if {$value in {0 1}} {
    lappend constant $name
  } elseif {[get_property $port direction] eq "input" && [llength $loads] == 0} {
    lappend unread $name
  } else {
    lappend untimed $name
  }
}
puts "NOTE  $liberty: [llength $constant] constant ports and [llength $unread] unread inputs without arcs"
check {[llength $untimed] == 0} "$liberty has arcs on every port in use (without: [names_of $untimed])"

if {$failures} {
  puts "handoff timing $level $corner: FAIL ($failures)"
  exit 1
}
puts "handoff timing $level $corner: PASS"
