# Span limit: the functional ECO on release 1.1's routed partition
#
# Reads release 1.1's final partition, takes out the fill, adds the span
# limit's cells (eco/span/patch_cells.py) between the ECO points
# (eco/span/find_point.py) and their loads, places them in free sites next to
# what they connect to with every other cell locked, joins the new register
# to the clock tree, reset and scan chain beside it, and routes the changed
# nets only, incrementally, with antenna repair. Every other net keeps
# release 1.1's wires.
source flow/common/open.tcl
source flow/shilka_evb/eco_procs.tcl
set start_time [clock seconds]
read_libraries
read_db $::env(FLOW_START)
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
source $out/span_cells.tcl

set block [ord::get_db_block]
set nets_before [net_signatures]
set masters_before [cell_masters]
set locations_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# Register outputs, by the register's name in the netlist of release 1.1
proc register_net {name} {
  set block [ord::get_db_block]
  # The database keeps the netlist's brackets escaped
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first "$name\$_DFF" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "register $name: [llength $found] instances"
  }
  set inst [lindex $found 0]
  if {[string match {*_PN1*} [$inst getName]]} {
    flow_fail "register $name resets to 1 and holds its value inverted"
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    flow_fail "register $name drives no net"
  }
  return $net
}

# The ECO points and the loads that the new outputs take over, as the
# release has them
set point_loads {}
foreach {point_name net_name} $span_points {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "no ECO point net $net_name ($point_name)"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  dict set point_loads $net_name $loads
}

# The new nets
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      flow_fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# Cells; a register becomes the release's scan flop, whose clock, reset and
# scan pins are joined once it is placed
set db [ord::get_db]
set added {}
set registers {}
set takes_over {}
foreach cell $span_cells {
  lassign $cell master_name name pins
  if {$master_name eq "sg13g2_dfrbpq_1"} {
    set master_name sg13g2_sdfrbpq_1
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $name"
  }
  foreach {pin kind target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$master_name has no pin $pin"
    }
    switch $kind {
      register { $iterm connect [register_net $target] }
      point    { $iterm connect [$block findNet $target] }
      new      { $iterm connect [new_net $target] }
      output   {
        lassign $target point_net name_new
        $iterm connect [new_net $name_new]
        dict set takes_over $point_net $name_new
      }
      clock - reset { }
      default  { flow_fail "unknown net kind $kind" }
    }
  }
  lappend added $inst
  if {[string match {*$_DFF*} $name]} {
    lappend registers $inst
  }
}
dict for {point_net name_new} $takes_over {
  set net [new_net $name_new]
  foreach iterm [dict get $point_loads $point_net] {
    $iterm disconnect
    $iterm connect $net
  }
  flow_note "span limit: [llength [dict get $point_loads $point_net]] loads moved from $point_net to $name_new"
}
flow_note "span limit: [llength $added] cells added, [llength $registers] of them registers"

# First places: the middle of the release's pins that each cell connects to,
# drawn towards the middle of the whole patch, then legalized with every
# other cell locked
proc pin_center {iterms} {
  set x 0
  set y 0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}
set boundary {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $new_nets [$net getName]]} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $added [$other getInst]] < 0} {
        lappend boundary $other
      }
    }
  }
}
dict for {point_net name_new} $takes_over {
  foreach iterm [[dict get $new_nets $name_new] getITerms] {
    if {[lsearch -exact $added [$iterm getInst]] < 0} {
      lappend boundary $iterm
    }
  }
}
lassign [pin_center $boundary] patch_x patch_y
foreach inst $added {
  set own {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $added [$other getInst]] < 0} {
        lappend own $other
      }
    }
  }
  set center [pin_center $own]
  if {$center eq ""} {
    set x $patch_x
    set y $patch_y
  } else {
    lassign $center x y
    set x [expr {($x + $patch_x) / 2}]
    set y [expr {($y + $patch_y) / 2}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {200 100}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The new register's clock, reset and scan
# Its clock comes from the nearest leaf of the release's core clock tree with
# a free place under the fanout limit, and its reset and scan enable from the
# scan flop on that leaf nearest to it. It joins a chain right after the
# nearest flop of a chain that stays within an even share of the flops with
# it, since shift time follows the longest chain; in release 1.1 only the
# shortest chain has room.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# Loads of a net, through buffers and delay cells, as the floorplan check
# follows a chain
proc span_buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
set chain_of {}
set chain_length {}
set chained 0
foreach {port_in port_out} $scan_ports {
  set bterm [$block findBTerm $port_in]
  if {$bterm eq "NULL"} {
    flow_fail "no scan input $port_in"
  }
  set net [$bterm getNet]
  set count 0
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [span_buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $chain_of [$next getName]]} break
    dict set chain_of [$next getName] $port_in
    incr count
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_length $port_in $count
  incr chained $count
}
set chains [expr {[llength $scan_ports] / 2}]
set share [expr {($chained + [llength $registers] + $chains - 1) / $chains}]
flow_note "span limit: scan chains of [dict values $chain_length] flops, even share with the new registers $share"
foreach register $registers {
  set here [center_of $register]
  set clocked {}
  set linked {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne [$register getMaster] || $inst eq $register} continue
    set d [distance $here [center_of $inst]]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match {clknet_leaf_*core_clk*} [$clock getName]]
        && [llength [$clock getITerms]] - 1 < $clock_fanout_limit} {
      if {$clocked eq "" || $d < [lindex $clocked 0]} {
        set clocked [list $d $inst]
      }
    }
    if {![dict exists $chain_of [$inst getName]]} continue
    set chain [dict get $chain_of [$inst getName]]
    if {[dict get $chain_length $chain] + 1 > $share} continue
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} continue
    if {$linked eq "" || $d < [lindex $linked 0]} {
      set linked [list $d $inst [lindex $next 0] $chain]
    }
  }
  if {$clocked eq ""} {
    flow_fail "no core clock leaf with a free place near [$register getName]"
  }
  if {$linked eq ""} {
    flow_fail "no scan chain with room for [$register getName]"
  }
  lassign $clocked clock_distance neighbour
  lassign $linked chain_distance before after chain
  dict incr chain_length $chain
  set leaf [[$neighbour findITerm CLK] getNet]
  [$register findITerm CLK] connect $leaf
  [$register findITerm RESET_B] connect [[$neighbour findITerm RESET_B] getNet]
  [$register findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  [$register findITerm SCD] connect [[$before findITerm Q] getNet]
  $after disconnect
  $after connect [[$register findITerm Q] getNet]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  flow_note [format "span limit: %s on %s with the reset and scan enable of %s (%.1f um away)" \
    [$register getName] [$leaf getName] [$neighbour getName] [expr {$clock_distance / $units}]]
  flow_note [format "span limit: scan chain of %s (now %d flops): %s -> %s -> %s, %.1f um from it" \
    $chain [dict get $chain_length $chain] [$before getName] [$register getName] [[$after getInst] getName] \
    [expr {$chain_distance / $units}]]
}

check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations_before $name]} continue
  if {[lindex [dict get $locations_before $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  flow_fail "$moved cells of release 1.1 moved"
}

# Routing of the changed nets only
set changed [changed_nets $nets_before [net_signatures]]
flow_note "span limit: [llength $changed] nets changed"
set handle [open $out/reports/5_5_span_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/5_5_congestion.rpt

set drc_report $out/reports/5_5_span_route_drc.rpt
set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1]
file delete $drc_report
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_placed -routed
  place_stray_diodes
  file delete $drc_report
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $out/reports/5_5_antennas_rounds.rpt]} {
  upsize_antenna_gates $out/reports/5_5_antennas_rounds.rpt
  file delete $drc_report
  detailed_route {*}$route_args
}
set violations [router_violations $drc_report]
flow_note "span limit routing: $violations violations"
if {$violations} {
  flow_fail "the ECO's routing left $violations violations, see $drc_report"
}
if {[check_antennas -report_file $out/reports/5_5_antennas.rpt]} {
  flow_fail "antenna violations remain after the ECO, see $out/reports/5_5_antennas.rpt"
}
if {![design_is_routed]} {
  flow_fail "unrouted nets remain after the ECO"
}
save_stage 5_5_span_route
flow_note "span limit edit and routing: [expr {[clock seconds] - $start_time}] s"
