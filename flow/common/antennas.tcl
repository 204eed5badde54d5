# Antenna repair helpers for routed layouts, sourced by open.tcl

# Violating gate pins in an antenna report: instance, pin, worst ratio over
# its limit
proc antenna_violations {report} {
  set handle [open $report r]
  set pin {}
  set ratio 0.0
  set found [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)\s} $line -> name]} {
      set pin [string map {\\ {}} $name]
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
      if {$pin eq "" || $limit <= 0.0} {
        flow_fail "$report: a violation with no pin or no limit: $line"
      }
      set factor [expr {$ratio / $limit}]
      if {![dict exists $found $pin] || [dict get $found $pin] < $factor} {
        dict set found $pin $factor
      }
    }
  }
  close $handle
  return $found
}

# Gate area of each cell's input pins, from the cell library's LEF
proc gate_area {master pin} {
  global platform gate_areas
  if {![info exists gate_areas]} {
    set gate_areas [dict create]
    set handle [open $platform/lef/sg13g2_stdcell.lef r]
    set cell {}
    set current {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> current]} {
      } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
        dict set gate_areas $cell/$current $value
      }
    }
    close $handle
    if {![dict size $gate_areas]} {
      flow_fail "no gate area read from the cell library's LEF"
    }
  }
  set key [$master getName]/$pin
  if {[dict exists $gate_areas $key]} {
    return [dict get $gate_areas $key]
  }
  return 0.0
}

proc upsize_antenna_gates {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set violations [antenna_violations $report]
  if {![dict size $violations]} {
    flow_fail "$report: check_antennas failed, but no violating pin was read"
  }
  set swapped {}
  dict for {pin factor} $violations {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set pin_name [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      flow_fail "antenna pin $pin: no instance $inst_name"
    }
    set master [$inst getMaster]
    set area [gate_area $master $pin_name]
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size] || $area <= 0.0} {
      flow_note "antenna pin $pin ([$master getName]): no larger size to swap in"
      continue
    }
    set need [expr {$area * $factor / 0.85}]
    set choice {}
    foreach larger {2 4 8 16} {
      if {$larger <= $size} continue
      set candidate [$db findMaster $stem$larger]
      if {$candidate ne "NULL" && [gate_area $candidate $pin_name] >= $need} {
        set choice $candidate
        break
      }
    }
    if {$choice eq ""} {
      flow_note "antenna pin $pin ([$master getName]): no size of its function has $need um2 of gate"
      continue
    }
    flow_note [format "antenna pin %s at %.2f of its limit: %s for %s" \
      $pin $factor [$choice getName] [$master getName]]
    lappend swapped [list $inst $choice]
  }
  if {![llength $swapped]} {
    return
  }

  # Only the swapped cells may move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  global_route -start_incremental
  foreach entry $swapped {
    lassign $entry inst choice
    $inst swapMaster $choice
  }
  set swapped_insts [lmap entry $swapped {lindex $entry 0}]
  foreach inst $held {
    if {$inst ni $swapped_insts} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize
  foreach inst $held {
    if {$inst ni $swapped_insts} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $swapped_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# A diode that the repair places goes to the nearest free site, which can lie
# inside an exclusive region whose group it is not in (the top's spine mouth,
# beside band gates just below it). The repair puts a diode beside the gate
# that it protects, so the gate of its net nearest to it decides: a diode
# beside one of the group's own gates joins the group, and any other goes to
# that gate, outside the region, and is legalized there with every other
# cell held; its net is routed again.
proc place_stray_diodes {} {
  global antenna_diode
  set block [ord::get_db_block]
  set stray {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set region [region_at $block $x $y]
    if {$region eq ""} continue
    set group [lindex [$region getGroups] 0]
    set nearest {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [[$gate getMaster] getName] eq $antenna_diode} continue
      lassign [$gate getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $gate $gx $gy]
      }
    }
    if {$nearest eq ""} {
      flow_fail "antenna diode [$inst getName] in region [$region getName] has no gate on its net"
    }
    lassign $nearest distance gate gx gy
    if {[$gate getGroup] eq $group} {
      $group addInst $inst
    } else {
      lappend stray [list $inst $gx $gy]
    }
  }
  if {![llength $stray]} {
    return
  }
  flow_note "[llength $stray] antenna diodes moved out of exclusive regions to their gates"
  set moving [lmap entry $stray {lindex $entry 0}]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      lappend held $inst
    }
  }
  global_route -start_incremental
  foreach entry $stray {
    lassign $entry inst x y
    # The repair seats its diodes FIRM, and moving one as it stands stops
    # the run (ODB-0359, seen on the routed top). Its wires go below.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    $inst setLocation $x $y
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    set net [[$inst findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# The exclusive region with a box that holds the point, or nothing
proc region_at {block x y} {
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# Antenna repair with fences
# Antenna repair puts a diode beside the gate that it protects and legalizes
# it at once, with the default reach. A gate in the top's edge channel has no
# free site outside its fence within that reach, since the channel is full of
# link buffers and a partition lies beside it, so the legalizer stops
# (DPL-0036, seen on two diodes at global route and after detailed routing).
# Each new diode then joins the fence of its nearest gate, or goes to that
# gate if the gate is in no fence, the cells are legalized, and repair goes
# on from there. The repair's own incremental route has ended with its
# error, and ending it again crashes the router.
proc diodes_to_their_gates {} {
  global antenna_diode
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set nearest {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [[$gate getMaster] getName] eq $antenna_diode} continue
      lassign [$gate getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $gate $gx $gy]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest distance gate gx gy
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $inst
      $inst setLocation $gx $gy
      incr moved
    } elseif {[region_at $block $x $y] ne ""} {
      $inst setLocation $gx $gy
      incr moved
    }
  }
  return $moved
}

# With -routed, on detailed wires, a failed placement ends the repair once its
# diodes are placed. The repair has inserted all of them by then, and they
# stay unconnected until the router runs again, so a second repair would see
# the same violations and add as many diodes again: one build's top stopped
# so after four rounds of 19 violations, each with one more diode that found
# no site. On global routes the repair connects its diodes, and a second
# round sees only what is left.
proc repair_antennas_placed {args} {
  global antenna_diode
  set routed [expr {[lindex $args 0] eq "-routed"}]
  if {$routed} {
    set args [lrange $args 1 end]
  }
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {repair_antennas $antenna_diode {*}$args} error]} {
      return
    }
    if {![string match *DPL-0036* $error]} {
      error $error
    }
    set moved [diodes_to_their_gates]
    flow_note "antenna repair, round $round: placement failed on new diodes, $moved of them go to their gates"
    legalize -max_displacement {1300 800}
    if {$routed} {
      return
    }
  }
  flow_fail "antenna repair failed placement four times"
}
