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

# Diodes seated beside their gates
# The legalizer seats a new cell on the nearest free site, which in the
# crowded rows beside the partition's pins lay 30 to 70 um from its point,
# too far for the router to join a diode to its gate below the layer that a
# long wire on the net uses. So a diode goes into the row of its point or
# one of the two nearest on each side, at the point itself, and the cells of
# that row on one side move along by its width, as far as the next gap takes
# it up; the row and side that move them least, with a row's distance
# counted as a shift, are taken. A macro with its halo, a placement blockage, a tap or a fixed
# cell stops the shift. Where neither side has room, the diode is left at
# its point for the legalizer, and listed in unseated_diodes. Each call
# returns 1 if it seated the diode.
proc diode_rows_index {} {
  global diode_rows diode_walls
  set block [ord::get_db_block]
  set diode_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set diode_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
      [$box yMax]]
  }
  set diode_walls [dict create]
  foreach y [dict keys $diode_rows] {
    dict set diode_walls $y {}
  }
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {y row} $diode_rows {
    lassign $row x0 x1 orient site y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y && $bx0 < $x1 && $bx1 > $x0} {
        dict lappend diode_walls $y [list $bx0 [expr {$bx1 - $bx0}] wall]
      }
    }
  }
}

# Cells of the row at y, sorted by x: {x width inst-or-wall}
proc diode_row_cells {y} {
  global diode_walls
  set block [ord::get_db_block]
  set cells [dict get $diode_walls $y]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || $inst in $::unseated_diodes} continue
    set box [$inst getBBox]
    if {[$box yMin] != $y} continue
    if {[$inst isFixed] || [$master getType] eq "CORE_WELLTAP"} {
      lappend cells [list [$box xMin] [$box getDX] wall]
    } else {
      lappend cells [list [$box xMin] [$box getDX] $inst]
    }
  }
  return [lsort -integer -index 0 $cells]
}

# The row whose span in y holds the point, or the nearest one
proc diode_row_at {y} {
  global diode_rows
  set best {}
  dict for {y0 row} $diode_rows {
    set y1 [lindex $row 4]
    set distance [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $y0]
    }
  }
  return [lindex $best 1]
}

proc seat_diode {inst x y} {
  global diode_rows
  if {![info exists diode_rows]} {
    diode_rows_index
  }
  set width [[$inst getMaster] getWidth]
  # The row of the point and the two nearest on each side
  set rows {}
  dict for {row_y row} $diode_rows {
    set y1 [lindex $row 4]
    set distance [expr {$y < $row_y ? $row_y - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
    lappend rows [list $distance $row_y]
  }
  set best {}
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 4] {
    lassign $entry distance row_y
    lassign [dict get $diode_rows $row_y] row_x0 row_x1 orient site
    set option [diode_row_option $row_y $row_x0 $row_x1 $site $width $x]
    if {$option eq ""} continue
    # A row away costs as much as a shift by its distance
    set cost [expr {[lindex $option 0] + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $orient {*}[lrange $option 1 end]]
    }
  }
  if {$best eq ""} {
    set row_y [diode_row_at $y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend ::unseated_diodes $inst
    return 0
  }
  lassign $best cost row_y orient x moves
  foreach move $moves {
    lassign $move moved to
    $moved setLocation $to $row_y
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  return 1
}

# The cheaper way to seat a diode of the given width at x in one row: {cost
# x moves}, or nothing
proc diode_row_option {row_y row_x0 row_x1 site width x} {
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
  set cells [diode_row_cells $row_y]
  # A cell across the point: the diode goes to its edge nearer the point
  foreach cell $cells {
    lassign $cell cx cw
    if {$cx < $x && $cx + $cw > $x} {
      set x [expr {$x - $cx < $cx + $cw - $x ? $cx : $cx + $cw}]
      break
    }
  }
  set best {}
  # Rightwards: the diode at x, the cells from x on pushed right
  set moves {}
  set cost 0
  set need [expr {$x + $width}]
  set ok [expr {$need <= $row_x1}]
  foreach cell $cells {
    lassign $cell cx cw what
    if {$cx + $cw <= $x} continue
    if {$cx >= $need} break
    if {$what eq "wall" || $need + $cw > $row_x1} {
      set ok 0
      break
    }
    lappend moves [list $what $need]
    incr cost [expr {$need - $cx}]
    set need [expr {$need + $cw}]
  }
  if {$ok} {
    set best [list $cost $x $moves]
  }
  # Leftwards: the diode ending at x, the cells before x pushed left
  set moves {}
  set cost 0
  set need [expr {$x - $width}]
  set ok [expr {$need >= $row_x0}]
  foreach cell [lreverse $cells] {
    lassign $cell cx cw what
    if {$cx >= $x} continue
    if {$cx + $cw <= $need} break
    set to [expr {$need - $cw}]
    if {$what eq "wall" || $to < $row_x0} {
      set ok 0
      break
    }
    lappend moves [list $what $to]
    incr cost [expr {$cx - $to}]
    set need $to
  }
  if {$ok && ($best eq "" || $cost < [lindex $best 0])} {
    set best [list $cost [expr {$x - $width}] $moves]
  }
  return $best
}

# A diode beside each gate that an input of the level drives and that has
# none of its net's diodes touching it in its row; returns the count added
# and the count that found no room in the row
proc input_gate_diodes {prefix} {
  global antenna_diode
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_diode]
  set diode_pin {}
  foreach mterm [$diode getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set diode_pin [$mterm getName]
    }
  }
  set added 0
  set unseated 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[[$iterm getInst] getMaster] eq $diode} {
        lappend diodes [$iterm getInst]
      } else {
        lappend gates [$iterm getInst]
      }
    }
    foreach gate $gates {
      set box [$gate getBBox]
      set beside 0
      foreach other $diodes {
        set dbox [$other getBBox]
        if {[$dbox yMin] == [$box yMin] && [$dbox xMin] <= [$box xMax] && [$dbox xMax] >= [$box xMin]} {
          set beside 1
          break
        }
      }
      if {$beside} continue
      set inst [odb::dbInst_create $block $diode ${prefix}_$added]
      [$inst findITerm $diode_pin] connect $net
      if {![seat_diode $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        incr unseated
      }
      lappend diodes $inst
      incr added
    }
  }
  return [list $added $unseated]
}

# The diodes that found no room in their row, legalized with every other
# placed cell held, save the listed ones
proc legalize_unseated_diodes {{free {}}} {
  global unseated_diodes
  set block [ord::get_db_block]
  set free [concat $free $unseated_diodes]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set unseated_diodes {}
}
