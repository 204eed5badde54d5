# Antenna diodes at the partition's inputs and at its SRAMs' inputs, a stage
# of their own between the clock tree and global route
# check_antennas reads the routed database and sees neither side of two
# kinds of net:
# - a partition input: the partition's abstract carries no antenna values,
#   so the top's router can't see the gates inside that its wire reaches,
#   and the top's wire on them is not known here. A driver or diode protects
#   a gate only from the metal layer that joins it to the gate, so a long top
#   wire on Metal4 that reaches the pin before it reaches its driver charges
#   the gates inside alone;
# - an SRAM input: the macro's own wire to its gates, which its view leaves
#   out, takes part of the limit.
# So each input pin gets a diode beside it and each gate that the pin drives
# one beside that gate, whatever the top routes to the pin, each seated at
# its point by shifting its row's cells along (seat_diode in
# flow/common/antennas.tcl); global route adds one beside each gate that its
# repair puts on an input. Each SRAM input that logic drives gets one beside
# the macro's pin, legalized outside its halo with every other cell held.
# SRAM inputs held by tie cells get none: each has a tie cell of its own
# beside the pin, whose diffusion protects the net.
# The repairs at global route stop with an inconsistent parasitics state when
# cells are made before them in the same session (seen at the top), so the
# diodes are saved as a stage first.
source flow/common/open.tcl
load_database 4_cts

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
foreach mterm [$diode getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set diode_pin [$mterm getName]
  }
}
set core [$block getCoreArea]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

# A point moved inside the core, where a diode can be seated
proc in_core {x y} {
  global core diode_width diode_height
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $diode_height)}]
  return [list $x $y]
}

set diodes [dict create input 0 gate 0 sram 0]
set unseated_diodes {}
set seen [dict create]
set targets {}
proc add_diode {kind net x y key} {
  global block diode diode_pin diodes seen targets
  if {[dict exists $seen $key]} {
    return
  }
  dict set seen $key 1
  set count [dict get $diodes $kind]
  set inst [odb::dbInst_create $block $diode antenna_${kind}_$count]
  $inst setLocation {*}[in_core $x $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
  lappend targets [list $kind $inst $x $y]
  dict incr diodes $kind
}

# Partition inputs, each diode seated at its pin in the nearest row
set unconnected_inputs 0
set unseated 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    incr unconnected_inputs
    continue
  }
  set box [$bterm getBBox]
  lassign [in_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  set inst [odb::dbInst_create $block $diode antenna_input_[dict get $diodes input]]
  [$inst findITerm $diode_pin] connect $net
  if {![seat_diode $inst $x $y]} {
    incr unseated
  }
  lappend targets [list input $inst $x $y]
  dict incr diodes input
}

# The gates that they drive, each diode seated beside its gate
lassign [input_gate_diodes antenna_gate] gate_diodes gate_unseated
dict set diodes gate $gate_diodes
incr unseated $gate_unseated

# SRAM inputs that logic drives
set tied 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      incr tied
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      flow_fail "SRAM pin [$macro getName]/[[$iterm getMTerm] getName] has no shape"
    }
    add_diode sram $net $x $y [$macro getName]/[[$iterm getMTerm] getName]
  }
}

# The SRAMs' diodes and the diodes that found no room in their row are
# legalized, with every other cell held
set sram_diodes {}
foreach target $targets {
  if {[lindex $target 0] eq "sram"} {
    lappend sram_diodes [lindex $target 1]
  }
}
global_connect
legalize_unseated_diodes $sram_diodes
check_placement -verbose

# How far legalization took each kind of diode from its point
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach kind {input sram} {
  set distances {}
  foreach target $targets {
    lassign $target this inst x y
    if {$this ne $kind} continue
    lassign [$inst getLocation] dx dy
    lappend distances [expr {(abs($dx - $x) + abs($dy - $y)) / $units}]
  }
  if {[llength $distances]} {
    set distances [lsort -real $distances]
    flow_note [format "%s diodes: %d, %.1f um from their point at the median, %.1f um at most" $kind \
      [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
  }
}
flow_note [format "antenna diodes: %d beside input pins, %d beside the gates that they drive (%d of these found\
  no room in their row and were legalized), %d beside SRAM inputs; %d SRAM inputs held by tie cells and %d\
  unconnected partition inputs left without" [dict get $diodes input] [dict get $diodes gate] $unseated \
  [dict get $diodes sram] $tied $unconnected_inputs]
save_stage 4_1_diodes
