# Technology, corners and shared procedures for every OpenROAD stage

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set platform build/platform
file mkdir $out/reports
set tie_repair placement
source flow/$level/settings.tcl

# Corners
# Setup is repaired at the slow corner and hold at the fast one, both with the
# extraction corner's RC. The SRAMs have no -40 C view, so their -55 C one stands in.
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
array set macro_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

proc read_libraries {{corners {slow fast typ}}} {
  global platform stdcell_lib macro_corner sram_macros hardened_blocks
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/$stdcell_lib($corner).lib
    foreach macro $sram_macros {
      read_liberty -corner $corner $platform/lib/${macro}_$macro_corner($corner).lib
    }
    foreach {block folder} $hardened_blocks {
      read_liberty -corner $corner $folder/${block}_$corner.lib
    }
  }
}

proc read_physical {} {
  global platform sram_macros hardened_blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach {block folder} $hardened_blocks {
    read_lef $folder/$block.lef
  }
}

# Wire parasitics
# Each level has its own values per layer and corner, fitted net by net to
# sign-off's extraction of its final layout against the global-route lengths
# (scripts/rc_fit.py, runs/rc-calibration-1.rst). The partition's Metal2 is
# mostly pin access, so it takes 40% less capacitance than the top's.
source flow/common/layer_rc.tcl

proc set_parasitics {} {
  global level corners fitted_layer_rc fitted_via_resistance fitted_wire_rc
  foreach corner $corners {
    foreach {layer resistance capacitance} $fitted_layer_rc($level,$corner) {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $fitted_via_resistance($level,$corner) {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach kind {signal clock} {
      lassign $fitted_wire_rc($level,$corner,$kind) resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance $capacitance
    }
  }
}

# Constraints
# While the flow reads the SDC, an object query that matches nothing stops the
# run, so a stale name never drops a constraint silently.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    flow_fail "reading $sdc: $message"
  }
}

# The flow times scan shift and capture together: with scan_en and test_mode
# free, shift paths get hold repair too. Sign-off reads each mode alone.
proc read_flow_constraints {} {
  global level
  set ::flow_scan_free 1
  read_constraints constraints/$level.func.sdc
  set_repair_targets
}

# Repair cells
# Fanout repair strings buffers of the smallest drive, each taking up to the
# Liberty fanout limit, and leaves them while the slew stays under the
# Liberty limit of 2.5 ns, so a one-drive buffer may drive 200 fF at over
# 1 ns of slew. A level can keep its weakest buffers from electrical and
# setup repair, so that each stage of such a tree drives its load in a
# fraction of that time. The delay cells count as buffers there too, so
# they go with them, and hold repair gets them all back.
proc set_repair_targets {} {
  global repair_dont_use
  # Checks that read the constraints in sta alone have no repair to aim.
  if {[info exists repair_dont_use] && [llength [info commands set_dont_use]]} {
    set_dont_use $repair_dont_use
  }
}

# Setup repair with a level's own margin on some clocks. Their setup
# uncertainty is raised by that much while repair runs, and the constraints
# are read again after it, so reports keep the specification's values.
proc repair_setup {margin} {
  global repair_clock_margins
  set raised 0
  if {[info exists repair_clock_margins]} {
    foreach {clock uncertainty} $repair_clock_margins {
      set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
      set raised 1
    }
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100
  if {$raised} {
    read_flow_constraints
  }
}

# Setup repair with a level's own budgets on some input ports, for a
# figure that sign-off must keep above the constraints' own. The ports'
# budgets are raised while repair runs, and the constraints are read again
# after it, so reports keep the specification's values.
proc repair_setup_ports {args} {
  global repair_input_delays
  if {![info exists repair_input_delays]} {
    repair_timing -setup {*}$args
    return
  }
  foreach {port clock delay} $repair_input_delays {
    set_input_delay {*}[at_mean_arrival $clock] -max $delay [get_ports $port]
  }
  repair_timing -setup {*}$args
  read_flow_constraints
}

proc repair_hold {margin} {
  global repair_dont_use
  if {[info exists repair_dont_use]} {
    unset_dont_use $repair_dont_use
  }
  set failed [catch {repair_timing -hold -hold_margin $margin} message]
  if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
  }
  if {$failed} {
    error $message
  }
}

proc load_database {stage} {
  global out
  read_libraries
  read_db $out/$stage.odb
  read_flow_constraints
  set_parasitics
}

# After the clock tree, the port budgets follow it (at_mean_arrival), so the
# constraints are read with the tree built and the stage's parasitics already
# in place, which picks the reference register from real arrivals.
proc load_clocked_database {stage parasitics} {
  global out
  read_libraries
  read_db $out/$stage.odb
  set_parasitics
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_flow_constraints
}

source flow/common/antennas.tcl

# Fences of the level, kept up to date before every legalization
if {[file exists flow/$level/fences.tcl]} {
  source flow/$level/fences.tcl
} else {
  proc update_fences {} {}
}
if {[info procs held_in_global_placement] eq ""} {
  proc held_in_global_placement {} {
    return {}
  }
}

proc legalize {args} {
  update_fences
  detailed_placement {*}$args
}

# Clock nets over the fanout limit
# The kit's Liberty limits every pin's fanout to 8 (default_max_fanout), clock
# nets too, and repair leaves clock nets alone. Where the sinks of a clock
# tree lie close together, the tree builder drops the buffers of its upper
# levels and a root drives every leaf buffer: one build of the top had the
# register port's clock root on 16. Each such net's loads are split by
# position into groups of at most the limit, each behind one new buffer at
# its centre, until no clock net is over.
proc split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set inserted 0
  set over 1
  while {$over} {
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] - x y
          lappend loads [list $iterm $x $y]
        }
      }
      set count [llength $loads]
      if {$count <= $limit} continue
      set over 1
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set loads [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
      set groups [expr {int(ceil($count / double($limit)))}]
      set size [expr {int(ceil($count / double($groups)))}]
      for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set cx 0.0
        set cy 0.0
        foreach load $group {
          lassign $load iterm x y
          lappend pins [sta::find_pin [string map {\\ {}} [$iterm getName]]]
          set cx [expr {$cx + $x / $units / [llength $group]}]
          set cy [expr {$cy + $y / $units / [llength $group]}]
        }
        insert_buffer -buffer_cell $buffer -load_pins $pins \
          -buffer_name clock_split -net_name clock_split_net -location [list $cx $cy]
        [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
        incr inserted
      }
      flow_note "clock net [$net getName]: $count loads split over $groups buffers"
    }
  }
  return $inserted
}

# Options of the tree builder beyond the ones that every level gives it. A
# level may name the buffer of the leaf clusters and that of the tree above
# them, and build without dummy loads. Without these settings the tree
# builder takes one buffer for every level of the tree, the largest that it
# characterizes.
proc cts_tree_options {} {
  set options {}
  if {[info exists ::cts_sink_buffer]} {
    lappend options -sink_clustering_buffer $::cts_sink_buffer
  }
  if {[info exists ::cts_tree_buffer]} {
    lappend options -tree_buf $::cts_tree_buffer
  }
  if {[info exists ::cts_dummy_loads] && !$::cts_dummy_loads} {
    lappend options -dont_use_dummy_load
  }
  return $options
}

# The tree builder clusters only the sinks at a clock's root, so the leaves
# of every gated net and of clocks without a register tree get the tree's
# buffer. Each buffer of the tree whose loads are all sinks is sized down to
# the leaf buffer, where it is larger.
proc resize_clock_leaves {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  regexp {_(\d+)$} $buffer - size
  set resized 0
  foreach inst [$block getInsts] {
    set current [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} $current - drive]} continue
    if {$drive <= $size} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {sg13g2_inv_*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {sg13g2_*lgcp_*} [[[$iterm getInst] getMaster] getName]]} {
        incr tree
      } else {
        incr sinks
      }
    }
    if {$tree || !$sinks} continue
    $inst swapMaster $master
    incr resized
  }
  flow_note "clock leaves: $resized buffers sized down to $buffer"
  return $resized
}

# Released pin order
# Every signal pin goes back to the place that a released layout gave it, as
# scripts/pin_order.tcl wrote it: edge, name, centre, layer and width.
proc place_released_pins {file pin_depth} {
  set pin_count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge name x y layer width
    if {[get_ports -quiet $name] eq ""} {
      flow_fail "released pin order: $name is no port of the design"
    }
    set size [expr {$edge in {north south} ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr pin_count
  }
  close $handle

  set signal_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$pin_count != $signal_ports} {
    flow_fail "released pin order places $pin_count pins of $signal_ports"
  }
  flow_note "released pin order: $pin_count pins placed from $file"
}

proc save_stage {stage} {
  global out
  global_connect
  write_db $out/$stage.odb
  write_verilog $out/$stage.v
}

# Messages
proc flow_note {message} {
  puts "\[FLOW\] $message"
}

proc flow_fail {message} {
  puts "\[FLOW ERROR\] $message"
  exit 1
}

# Checks that stop the run
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      flow_fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  flow_note "[expr {[llength $boxes] / 2}] macros are inside the core, on grid, without overlap"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          flow_note "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "power grid check failed on $net: $message"
    }
  }
}

proc check_constrained {} {
  set report [file join $::out reports unconstrained.rpt]
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    if {[info exists ::env(FLOW_LENIENT)] && $::env(FLOW_LENIENT)} {
      flow_note "unconstrained endpoints, see $report; continuing as asked"
    } else {
      flow_fail "unconstrained endpoints, see $report"
    }
  }
}

proc report_stage {stage} {
  global out
  set file $out/reports/$stage.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $file
  report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $file
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Clock arrival at every flop and macro clock pin at the slow corner, late and
# rising, as {pin seconds} pairs. Clock gates are left out, since they are no
# sinks of the tree.
proc clock_sink_arrivals {} {
  set arrivals {}
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match sg13g2_*lgcp_* [[[$pin instance] cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow } [$path tag]]} continue
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend arrivals $pin [sta::time_sta_ui $latest]
    }
  }
  return $arrivals
}

proc is_macro_pin {pin} {
  return [string match RM_IHPSG13_* [[[$pin instance] cell] name]]
}

proc report_clock_tree {stage} {
  global out
  set flops {}
  set macros {}
  foreach {pin time} [clock_sink_arrivals] {
    if {[is_macro_pin $pin]} {
      lappend macros [sta::get_full_name $pin] $time
    } else {
      lappend flops $time
    }
  }
  set times [concat $flops [dict values $macros]]
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set handle [open $out/reports/$stage.clock.rpt w]
  puts $handle [format "sinks          %d flops, %d macros" [llength $flops] [dict size $macros]]
  puts $handle [format "insertion      min %.3f  max %.3f  mean %.3f ns (slow, rising, late)" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $handle [format "flop skew      %.3f ns (%.3f to %.3f)" \
    [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  puts $handle [format "partition skew %.3f ns" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  dict for {name time} $macros {
    puts $handle [format "macro          %-32s %.3f ns, leads the flops' mean by %.3f ns" $name $time \
      [expr {$flop_mean - $time}]]
  }
  close $handle
  puts [exec cat $out/reports/$stage.clock.rpt]
}

# Area of the union of boxes {x0 y0 x1 y1} clipped to the core, in um2
proc union_area {boxes core} {
  lassign $core cx0 cy0 cx1 cy1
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
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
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

# Standard-cell area and the core area left beside macros, their halos and
# any other keep-out boxes in microns
proc placeable_area {halo {extra_keepouts {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
                     [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
  set cell_area 0.0
  set keepouts $extra_keepouts
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
                             [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
  }
  lassign $core_box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keepouts $core_box]}]
  return [list $cell_area $free]
}
