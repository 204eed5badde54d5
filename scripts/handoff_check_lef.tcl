# Read-back of a level's hand-off abstract, run by openroad
source flow/common/open.tcl
source scripts/handoff_ports.tcl

set lef $::env(CHECK_LEF)
set rtl_netlist $::env(CHECK_RTL_NETLIST)
set open_layers $::env(HANDOFF_OPEN_LAYERS)
set rtl_ports [verilog_ports $rtl_netlist $level]

# The abstract is read beside the kit's technology alone, as the integrator
# reads it.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
check {$master ne "NULL"} "$lef loads with a macro $level"
if {$master eq "NULL"} {
  puts "handoff abstract $level: FAIL ($failures)"
  exit 1
}
check {[$master getType] eq "BLOCK"} "$level is a macro of class BLOCK (found [$master getType])"

set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getSigType]
}
set missing [missing_from $rtl_ports $pins]
check {[llength $missing] == 0} "$lef has every RTL port (missing: [names_of $missing])"
set supplies {}
dict for {name type} $pins {
  if {$type in {POWER GROUND}} {
    lappend supplies $name
  }
}
check {[lsort $supplies] eq {VDD VSS}} "$lef has the supply pins VDD and VSS (found: $supplies)"

# Obstructions
# Every routing layer up to the highest that a pin or an obstruction uses is
# obstructed whole, except the layers left open for chip power, which the
# layout check compares with the GDS.
set area [expr {[$master getWidth] * [$master getHeight]}]
set covered {}
set highest 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  dict incr covered [$layer getName] [expr {[$box getDX] * [$box getDY]}]
  set highest [expr {max($highest, [$layer getRoutingLevel])}]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
set required {}
set partly {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} continue
  set name [$layer getName]
  if {$name in $open_layers} continue
  lappend required $name
  set obstructed [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
  if {$obstructed < 0.98 * $area} {
    lappend partly [format "%s %.0f%%" $name [expr {100.0 * $obstructed / $area}]]
  }
}
check {[llength $partly] == 0} "$lef obstructs [join $required {, }] whole (short: [expr {[llength $partly] ? [join $partly {, }] : {none}}])"
foreach name $open_layers {
  set obstructed [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
  puts [format "NOTE  %s: %.1f%% of the outline obstructed" $name [expr {100.0 * $obstructed / $area}]]
}

if {$failures} {
  puts "handoff abstract $level: FAIL ($failures)"
  exit 1
}
puts "handoff abstract $level: PASS"
