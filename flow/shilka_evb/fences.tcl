# Fences of the top shilka_evb

# Edge channel fence
# The source links run from the die edge straight to the partitions' pins
# across the edge channels. Their port buffers, and any buffer or delay cell
# that repair puts on them, join the exclusive region over the channels before
# every legalization, so they sit beside their pins and nothing else does.

proc link_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  set visited {}
  while {$net ne "NULL" && [lsearch -exact $visited [$net getName]] < 0} {
    lappend visited [$net getName]
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [lsearch -exact $cells $inst] >= 0} continue
      if {[[$inst getMaster] getName] eq $::antenna_diode} continue
      lappend cells $inst
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
          set next $other_net
        }
      }
    }
    set net $next
  }
  return $cells
}

proc update_edge_channel_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup edge_channels]
  if {$group eq "NULL"} {
    return
  }
  set added 0
  foreach port [get_ports {src_valid[*] src_data[*] src_ready[*]}] {
    foreach inst [link_cells [$block findBTerm [get_full_name $port]]] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
  }
  flow_note "edge channel fence: [llength [$group getInsts]] cells, $added added"
}

# The legalizer seats a fence's cells one by one and, when one of them finds
# no site, drops the whole group and packs it against the region's edges
# (hundreds of micrometres for the north spine's cells). So every member that
# lies outside its region is first moved to the nearest point inside it.
proc clamp_into_region {group} {
  set boxes [[$group getRegion] getBoundaries]
  set moved 0
  foreach inst [$group getInsts] {
    if {![$inst isPlaced] || [$inst isFixed]} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set best {}
    foreach box $boxes {
      set x1 [expr {[$box xMax] - [$master getWidth]}]
      set y1 [expr {[$box yMax] - [$master getHeight]}]
      set cx [expr {min(max($x, [$box xMin]), $x1)}]
      set cy [expr {min(max($y, [$box yMin]), $y1)}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {[lindex $best 0] > 0} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  return $moved
}

proc update_fences {} {
  update_edge_channel_fence
  update_north_spine_fence
  update_fifo_read_fence
  set block [ord::get_db_block]
  set moved 0
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      incr moved [clamp_into_region $group]
    }
  }
  flow_note "$moved fence cells moved into their regions"
}

# North spine fence
# The register side of the register port and the output stage sit in the
# north spine beside their pins, and every other cell stays out of it. A
# logic cell goes with its loads: one that feeds only the spine's cells and
# north pins joins them, which takes in their input logic, port buffers,
# repair buffers and clock tree leaves before each legalization.
proc is_north_port {bterm} {
  global north_port_names north_ports
  if {![info exists north_port_names]} {
    set north_port_names [lmap port [get_ports $north_ports] {get_full_name $port}]
  }
  return [expr {[lsearch -exact $north_port_names [$bterm getName]] >= 0}]
}

proc is_plain_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![$master isFiller]
                && [$master getName] ne $::antenna_diode}]
}

proc feeds_only {inst members {port_test is_north_port}} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {![dict exists $members [$load getInst]]} {
        return 0
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      if {![$port_test $bterm]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A plain cell driven only by members (or north pins) that feeds at least one
# member adds a crossing of the fence by sitting outside it, since both its
# input and its output nets then cross. Synthesis can share one inverter of
# a register-port register between the port and the core side, which put 47
# such cells in the band of one build and 180 nets across the spine's mouth.
proc driven_only {inst members {port_test is_north_port}} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      if {![dict exists $members [$driver getInst]]} {
        return 0
      }
    } else {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        return 0
      }
      foreach bterm $bterms {
        if {![$port_test $bterm]} {
          return 0
        }
      }
    }
    incr inputs
  }
  return [expr {$inputs > 0}]
}

proc feeds_some {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && [dict exists $members [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc grow_north_spine {members {port_test is_north_port} {driven_joins 0}} {
  set queue [dict keys $members]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      # Unbuffered global nets such as the resets and scan enable
      if {[llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        lappend neighbours [$other getInst]
      }
    }
    foreach other $neighbours {
      if {[dict exists $members $other] || [$other getGroup] ne "NULL" || ![is_plain_logic $other]} continue
      if {[feeds_only $other $members $port_test]
          || ($driven_joins && [feeds_some $other $members] && [driven_only $other $members $port_test])} {
        dict set members $other 1
        lappend queue $other
      }
    }
  }
  return $members
}

proc north_spine_seeds {} {
  global north_spine_registers north_port_names north_ports
  set block [ord::get_db_block]
  set north_port_names [lmap port [get_ports $north_ports] {get_full_name $port}]
  set seeds [dict create]
  foreach {clock pattern} $north_spine_registers {
    set matched 0
    foreach register [all_registers -cells -clock $clock -edge_triggered] {
      if {[string match $pattern [get_full_name $register]]} {
        dict set seeds [sta::sta_to_db_inst $register] 1
        incr matched
      }
    }
    # A pattern that names no register leaves its registers and their input
    # logic in the band, as an exact name without the cell suffix once did.
    if {!$matched} {
      flow_fail "north spine: no $clock register matches $pattern"
    }
  }
  # Registers that drive a north pin are named after it.
  foreach name $north_port_names {
    set driver [[[$block findBTerm $name] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      dict set seeds [$driver getInst] 1
    }
  }
  return $seeds
}

proc update_north_spine_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup north_spine]
  if {$group eq "NULL"} {
    return
  }
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set before [dict size $members]
  set members [grow_north_spine $members is_north_port 1]
  foreach inst [dict keys $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }

  # The global placer and repair may leave other cells in the spine or its
  # mouth, where the legalizer finds no site within reach, since the
  # partitions flank the spine. They go down to the band's top rows below.
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set spine_x0 [$box xMin]
  set spine_x1 [$box xMax]
  set band_y1 [[[$block findInst u_group0] getBBox] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $spine_x0 || $x >= $spine_x1 || $y < $band_y1} continue
    $inst setLocation $x [expr {$band_y1 - 3 * $row_height}]
    incr moved
  }
  flow_note "north spine fence: [dict size $members] cells, [expr {[dict size $members] - $before}] added, $moved others moved to the band"
}

# The timing-driven global placer's own buffering stops on the net from the
# output stage's skid entry, which fans out to the output register's
# multiplexers and runs down to the word stage (RSZ-2008, wire step options
# empty). Every net between the north spine and the rest is held from it,
# and repair after placement buffers these nets.
proc held_in_global_placement {} {
  set block [ord::get_db_block]
  set group [$block findGroup north_spine]
  if {$group eq "NULL"} {
    return {}
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set inside 0
    set outside 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getGroup] eq $group} {
        set inside 1
      } else {
        set outside 1
      }
    }
    if {$inside && $outside} {
      lappend held [get_nets [string map {\\ {}} [$net getName]]]
    }
  }
  flow_note "[llength $held] nets across the north spine's fence held from the placer's buffering"
  return $held
}

proc create_north_spine_fence {box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block north_spine]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region north_spine]
  set seeds [north_spine_seeds]
  foreach inst [dict keys $seeds] {
    $group addInst $inst
  }
  flow_note "north spine fence: [dict size $seeds] registers"
  update_north_spine_fence
}

# The channels' rows come back once the port buffers exist, with an
# exclusive region over them, since the global placer diverges on an empty
# region.
proc create_fences {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set rows [odb::dbStringProperty_find $block edge_channel_rows]
  foreach row [$rows getValue] {
    lassign $row name site x y orientation count spacing
    set site_object ""
    foreach library [[ord::get_db] getLibs] {
      set found [$library findSite $site]
      if {$found ne "NULL"} {
        set site_object $found
      }
    }
    odb::dbRow_create $block $name $site_object $x $y $orientation HORIZONTAL $count $spacing
  }
  odb::dbProperty_destroy $rows
  set region [odb::dbRegion_create $block edge_channels]
  $region setRegionType EXCLUSIVE
  set channels [odb::dbStringProperty_find $block edge_channels]
  foreach box [$channels getValue] {
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  odb::dbProperty_destroy $channels
  odb::dbGroup_create $region edge_channels
  update_edge_channel_fence
}

# Hold repair with the fence in place
# A hold buffer that repair puts on a source link lands in an edge channel
# before it joins the channel's fence, and the placement inside hold repair
# finds no site for it outside the fence within 100 rows (DPL-0036, seen at
# global route on two such buffers). Legalization then lets the new buffers
# of the links join the fence, and repair goes on from there.
proc repair_hold_in_fences {margin} {
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {repair_hold $margin} error]} {
      return
    }
    if {![string match *DPL-0036* $error]} {
      error $error
    }
    flow_note "hold repair, round $round: placement failed on new link buffers, which now join the fence"
    legalize -max_displacement {1300 800}
  }
  flow_fail "hold repair failed placement four times"
}

# Event FIFO read fence
# The FIFO's storage, its read multiplexer and the word stage sit as one
# compact group in the band right under the spine's mouth, so that the read
# select and the sixteen entries meet within a short reach of the word
# register, and the word stage within a short reach of the output stage.
# Registers join by name, and a logic cell joins when it feeds only the
# group, which takes in the multiplexer and the select's fanout buffers.
proc no_port {bterm} {
  return 0
}

proc fifo_read_seeds {} {
  global fifo_read_registers
  set seeds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach pattern $fifo_read_registers {
      if {[string match $pattern $name]} {
        dict set seeds $inst 1
        break
      }
    }
  }
  return $seeds
}

# The tree builder puts buffers and its dummy loads at the centre of their
# sinks, and the core clock's trunk root sits at the centre of the
# partitions' clock pins, which is inside this region. A clock cell that
# lands in the region joins the group where it stands, since moving it out
# would stretch its branches by the region's half height.
proc is_clock_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master isFiller]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc update_fifo_read_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup fifo_read]
  if {$group eq "NULL"} {
    return
  }
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set before [dict size $members]
  set members [grow_north_spine $members no_port]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set clock_cells 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [dict exists $members $inst]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    if {[is_clock_cell $inst]} {
      dict set members $inst 1
      incr clock_cells
    }
  }
  foreach inst [dict keys $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  flow_note "FIFO read fence: [dict size $members] cells, [expr {[dict size $members] - $before}] added, $clock_cells of them clock cells"
}

proc create_fifo_read_fence {box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block fifo_read]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region fifo_read]
  set seeds [fifo_read_seeds]
  foreach inst [dict keys $seeds] {
    $group addInst $inst
  }
  flow_note "FIFO read fence: [dict size $seeds] registers and clock gates by name"
  update_fifo_read_fence
}

# Cell area of the FIFO read group's members, in um2
proc fifo_read_area {} {
  set members [grow_north_spine [fifo_read_seeds] no_port]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  return [list [dict size $members] $area]
}
