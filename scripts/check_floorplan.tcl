# Holds a placed database to the floorplan and scan targets of its level.
# Run: openroad -exit scripts/check_floorplan.tcl with FLOW_LEVEL set, and
# optionally CHECK_DATABASE (.odb, or .def with the platform's LEFs) and
# CHECK_SETTINGS (a file read after the level's own settings).

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database build/$level/3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}

# Tolerance on utilization: the outline is frozen from one synthesis, and later
# RTL edits and repair resizing move the cell area by a few percent, which is
# about 1.5 points of utilization before the outline needs to be set again.
set utilization_tolerance 1.5
set failures 0

proc pass {message} {
  puts "PASS  $message"
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

if {![file exists $database]} {
  fail "database $database is missing"
  exit 1
}
if {[file extension $database] eq ".def"} {
  read_lef build/platform/lef/sg13g2_tech.lef
  read_lef build/platform/lef/sg13g2_stdcell.lef
  foreach lef [glob build/platform/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::units)}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
puts [format "%s: die %.2f x %.2f um" $database [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Pin side of a port: west, east, south or north
proc pin_side {name} {
  global die_x0 die_y0 die_x1 die_y1
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return none
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {$x0 <= $die_x0 + 0.01} { return west }
  if {$x1 >= $die_x1 - 0.01} { return east }
  if {$y0 <= $die_y0 + 0.01} { return south }
  if {$y1 >= $die_y1 - 0.01} { return north }
  return inside
}

# Patterns as in the SDC: brackets are literal, * matches anything
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc check_sides {patterns side} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach name $ports {
    if {[pin_side $name] ne $side} {
      lappend wrong "$name ([pin_side $name])"
    }
  }
  expect {[llength $ports] > 0 && ![llength $wrong]} \
    "[llength $ports] pins of [join [lrange $patterns 0 3] { }][expr {[llength $patterns] > 4 ? " ..." : ""}] on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# Scan chains, traced from each scan input through the scan data pins.
# Repair may have put buffers on the shift nets, so the trace passes them.
proc buffered_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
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
  return [list $loads $ports]
}

proc trace_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set cells {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [lindex [buffered_loads $net] 0] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [lsearch -exact $cells $next] >= 0} break
    lappend cells $next
    set net [[$next findITerm Q] getNet]
  }
  return $cells
}

proc chain_reaches {cells port} {
  if {![llength $cells]} {
    return 0
  }
  set net [[[lindex $cells end] findITerm Q] getNet]
  return [expr {$port in [lindex [buffered_loads $net] 1]}]
}

proc check_chains {ports expected_count balanced} {
  global level
  set lengths {}
  set ends {}
  set first_stages {}
  set list build/$level/reports/synchronizer_first_stages.txt
  if {[file exists $list]} {
    set handle [open $list]
    set first_stages [split [string trim [read $handle]] "\n"]
    close $handle
  }
  set chained 0
  foreach {port_in port_out} $ports {
    set cells [trace_chain $port_in]
    lappend lengths [llength $cells]
    incr chained [llength $cells]
    expect {[chain_reaches $cells $port_out]} "scan chain $port_in reaches $port_out ([llength $cells] cells)"
    if {[llength $cells]} {
      set last [string map {\\ {}} [[lindex $cells end] getName]]
      expect {$last ni $first_stages} "scan chain $port_in does not end on a synchronizer's first stage"
    }
  }
  expect {[llength $lengths] == $expected_count} "$expected_count scan chains"
  if {$balanced && [llength $lengths]} {
    # Shift time follows the longest chain, so no chain may be longer than an
    # even share of the flops
    set total [expr [join $lengths +]]
    set share [expr {($total + [llength $lengths] - 1) / [llength $lengths]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$longest <= $share} "chains balanced: longest $longest, even share $share (lengths $lengths)"
  }
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  expect {$flops > 0 && $chained == $flops} "every scan flop is on a chain ($chained of $flops)"
}

# Routing layers of signal wires and pins
proc check_layers {top_layer} {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
        break
      }
    }
  }
  expect {![llength $above]} "signal pins and wires at or below $top_layer[expr {[llength $above] ? ", not: [lrange $above 0 4]" : ""}]"
}

# Utilization over the core less macros and halos, with buffers and ties aside
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set xa [lindex $xs $i]
      set xb [lindex $xs $i+1]
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

if {$level eq "evb_group"} {
  # Utilization
  set keepouts {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                           [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $keepouts $core]}]
  set logic_area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {![regexp {^sg13g2_(buf|tie|dlygate)} [$master getName]]} {
      set logic_area [expr {$logic_area + $area}]
    }
  }
  set utilization [expr {100.0 * $logic_area / $free}]
  expect {abs($utilization - 100.0 * $target_utilization) <= $utilization_tolerance} \
    [format "utilization %.1f%% (buffers and ties aside) within %.1f points of %.0f%%; %.1f%% with them" \
      $utilization $utilization_tolerance [expr {100.0 * $target_utilization}] [expr {100.0 * $all_area / $free}]]

  # Macros: places, orientations and halos
  set found(bank0) {}
  set found(bank1) {}
  set found(index) {}
  foreach macro $macros {
    foreach key {bank0 bank1} pattern $bank_patterns {
      if {[string match $pattern [$macro getName]]} { set found($key) $macro }
    }
    if {[string match $index_pattern [$macro getName]]} { set found(index) $macro }
  }
  expect {[llength $macros] == 3 && $found(bank0) ne "" && $found(bank1) ne "" && $found(index) ne ""} \
    "three macros: two store banks and the index"
  if {$found(bank0) ne "" && $found(bank1) ne "" && $found(index) ne ""} {
    lassign [box_um [$found(bank0) getBBox]] b0x0 b0y0 b0x1 b0y1
    lassign [box_um [$found(bank1) getBBox]] b1x0 b1y0 b1x1 b1y1
    lassign [box_um [$found(index) getBBox]] ix0 iy0 ix1 iy1
    expect {[$found(bank0) getOrient] eq "R0" && abs($b0y1 - $core_y1) < 0.5 && abs($b0x0 - $core_x0) < 0.5} \
      "bank 0 at the north-west corner, R0, pins facing south ([$found(bank0) getOrient])"
    expect {[$found(bank1) getOrient] eq "MX" && abs($b1y0 - $core_y0) < 0.5 && abs($b1x0 - $core_x0) < 0.5} \
      "bank 1 at the south-west corner, mirrored about x, pins facing north ([$found(bank1) getOrient])"
    expect {[$found(index) getOrient] eq "R0" && abs($iy1 - $core_y1) < 0.5 && abs($ix1 - $core_x1) < 0.5} \
      "index macro at the north-east corner, R0, pins facing south ([$found(index) getOrient])"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  expect {![llength $intruders]} "no cell inside a macro halo of $macro_halo um[expr {[llength $intruders] ? ", not: [lrange $intruders 0 4]" : ""}]"

  # Pins
  check_sides $west_pins west
  check_sides $south_walk_pins south
  check_sides $south_control_pins south
  check_sides [list $clock_pin] south
  set clock_box [box_um [[$block findBTerm $clock_pin] getBBox]]
  expect {abs($die_x1 - [lindex $clock_box 0] - $clock_pin_inset) < 5.0} \
    [format "clock pin %.1f um from the inner corner" [expr {$die_x1 - [lindex $clock_box 0]}]]

  # Scan and layers
  check_chains $scan_ports $scan_chains 1
  check_layers [lindex $signal_layers end]
  expect {[lindex $signal_layers end] eq "Metal5"} "partition signals routed on Metal1 to Metal5 ([join $signal_layers -])"
} else {
  # Partitions: places and orientations
  foreach {name orientation row column} $partitions {
    set inst [$block findInst $name]
    expect {$inst ne "NULL" && [$inst getOrient] eq $orientation} "$name is $orientation"
  }

  # Plain channels: the die edges. The spine and the south spine hold logic.
  proc inst_box {name} {
    return [box_um [[[ord::get_db_block] findInst $name] getBBox]]
  }
  foreach {west east} {u_group0 u_group2 u_group1 u_group3} {
    lassign [inst_box $west] wx0 wy0 wx1 wy1
    lassign [inst_box $east] ex0 ey0 ex1 ey1
    set channels [list "west of $west" [expr {$wx0 - $die_x0}] "east of $east" [expr {$die_x1 - $ex1}]]
    if {$wy0 < ($die_y0 + $die_y1) / 2.0} {
      lappend channels "south of the partitions" [expr {$wy0 - $die_y0}]
      set south_spine [expr {$ex0 - $wx1}]
    } else {
      lappend channels "north of the partitions" [expr {$die_y1 - $wy1}]
      set spine [expr {$ex0 - $wx1}]
    }
    foreach {label width} $channels {
      expect {$width <= $plain_channel_limit + 0.001} [format "plain channel %s %.2f um, at most %.0f um" $label $width $plain_channel_limit]
    }
  }
  # Plain channels hold only buffers, and fill once it is placed
  set outer_west [lindex [inst_box u_group0] 0]
  set outer_east [lindex [inst_box u_group2] 2]
  set strays {}
  set channel_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $outer_west + 0.001 && $x0 < $outer_east - 0.001} continue
    if {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
      incr channel_buffers
    } else {
      lappend strays [$inst getName]
    }
  }
  expect {![llength $strays]} [format "edge channels hold only buffers (%d)%s" $channel_buffers \
    [expr {[llength $strays] ? ", not: [lrange $strays 0 4]" : ""}]]
  lassign [inst_box u_group0] n0x0 n0y0 n0x1 n0y1
  lassign [inst_box u_group1] s1x0 s1y0 s1x1 s1y1
  puts [format "INFO  spine %.2f um, south spine %.2f um, band %.2f um" $spine $south_spine [expr {$n0y0 - $s1y1}]]

  # Pins: sources 1 to 8 west, 9 to 16 east
  foreach {first last side} {0 7 west 8 15 east} {
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend names "src_valid\[$index\]" "src_ready\[$index\]"
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "src_data\[[expr {8 * $index + $bit}]\]"
      }
    }
    check_sides $names $side
  }
  check_sides {evt_* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} north
  check_sides {*_clk *_rst_n spill_gate scan_*} south

  # Scan: the top's own chains, and the partitions' chains straight to the
  # ports, through port buffers and delay cells only
  proc port_through_buffers {net} {
    set names {}
    set visited {}
    while {$net ne "NULL" && [lsearch -exact $visited $net] < 0} {
      lappend visited $net
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [lsearch -exact $visited $other_net] < 0 && [$other_net getSigType] eq "SIGNAL"} {
            set next $other_net
          }
        }
      }
      set net $next
    }
    return $names
  }
  check_chains $scan_ports [expr {[llength $scan_ports] / 2}] 0
  set straight 1
  foreach {name orientation row column} $partitions {
    set group [string range $name end end]
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 * $group + $chain}]
      foreach {pin direction} [list "scan_in\[$chain\]" in "scan_out\[$chain\]" out] {
        set names [port_through_buffers [[[$block findInst $name] findITerm $pin] getNet]]
        if {"scan_$direction\[$port\]" ni $names} {
          set straight 0
          fail "$name/$pin is not on scan_$direction\[$port\]"
        }
      }
    }
  }
  expect {$straight} "partition chains on scan_in\[15:0\] and scan_out\[15:0\]"
  check_layers [lindex $signal_layers end]
  expect {[lindex $signal_layers end] eq "TopMetal1"} "top signals routed up to TopMetal1 ([join $signal_layers -])"
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures items"
  exit 1
}
puts "check_floorplan: PASS"
