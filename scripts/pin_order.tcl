# Pin order of a level's final layout by edge, and its pin sides
# Run: openroad -exit scripts/pin_order.tcl with PIN_LEVEL set and either
# PIN_DATABASE and PIN_OUT (write the order, then check it) or PIN_FILE (check
# a written order).

set level $::env(PIN_LEVEL)
set failures 0
set edges {north east south west}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Edge that the specification gives each signal pin
proc specified_edge {level pin} {
  if {![regexp {^([a-z_]+)(\[([0-9]+)\])?$} $pin - base - bit]} {
    return ""
  }
  if {$level eq "evb_group"} {
    return [expr {[string match src_* $base] ? "west" : "south"}]
  }
  switch -glob -- $base {
    src_valid -
    src_ready {
      return [expr {$bit < 8 ? "west" : "east"}]
    }
    src_data {
      return [expr {$bit < 64 ? "west" : "east"}]
    }
    core_clk -
    out_clk -
    reg_clk -
    *_rst_n -
    spill_gate -
    scan_en -
    test_mode -
    scan_in -
    scan_out {
      return south
    }
    evt_* -
    reg_* {
      return north
    }
  }
  return ""
}

# Written pin order
set header "# Written by scripts/pin_order.tcl from the final layout; do not edit."
set records {}

if {[info exists ::env(PIN_DATABASE)]} {
  set database $::env(PIN_DATABASE)
  if {![file exists $database]} {
    fail "database $database is missing"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
    exit 1
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]

  # Signal pins by the die edge they touch
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set layers {}
    set x0 {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "$name is not placed"
      }
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        if {$x0 eq {}} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
    }
    if {$x0 eq {}} {
      fail "$name has no pin shape"
      continue
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
      fail "$name has shapes on [join $layers {, }]"
    }
    set touched {}
    if {$y1 == $die_y1} {lappend touched north}
    if {$x1 == $die_x1} {lappend touched east}
    if {$y0 == $die_y0} {lappend touched south}
    if {$x0 == $die_x0} {lappend touched west}
    if {[llength $touched] != 1} {
      fail "$name touches [expr {[llength $touched] ? [join $touched { and }] : {no die edge}}]"
      continue
    }
    set edge [lindex $touched 0]
    set x [expr {($x0 + $x1) / 2.0 / $units}]
    set y [expr {($y0 + $y1) / 2.0 / $units}]
    set width [expr {($edge in {north south} ? $x1 - $x0 : $y1 - $y0) / $units}]
    set position [expr {$edge in {north south} ? $x : $y}]
    lappend records [list $edge $position $name $x $y [lindex $layers 0] $width]
  }

  # West to east on the north and south edges, south to north on the others
  set ordered {}
  foreach edge $edges {
    set on_edge [lsearch -all -inline -index 0 $records $edge]
    lappend ordered {*}[lsort -real -index 1 [lsort -dictionary -index 2 $on_edge]]
  }
  set records $ordered

  file mkdir [file dirname $::env(PIN_OUT)]
  set handle [open $::env(PIN_OUT) w]
  puts $handle $header
  puts $handle [format "# %s, die %.3f x %.3f um, lower-left corner at (0, 0)" $level \
                  [expr {($die_x1 - $die_x0) / $units}] [expr {($die_y1 - $die_y0) / $units}]]
  puts $handle [format "# %-3s  %-20s  %10s  %10s  %-9s  %s" edge pin "x (um)" "y (um)" layer "width (um)"]
  foreach record $records {
    lassign $record edge - name x y layer width
    puts $handle [format "%-5s  %-20s  %10.3f  %10.3f  %-9s  %6.3f" $edge $name $x $y $layer $width]
  }
  close $handle
  puts "Wrote $::env(PIN_OUT)"
} else {
  # An order written before, read back as records
  set path $::env(PIN_FILE)
  if {![file exists $path]} {
    fail "$path is missing"
    exit 1
  }
  set handle [open $path]
  gets $handle first
  if {$first ne $header} {
    fail "$path does not begin with the generator's line"
  }
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 6 || [lindex $fields 0] ni $edges ||
        ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]] ||
        ![string is double -strict [lindex $fields 5]]} {
      fail "$path: unparsed line '$line'"
      continue
    }
    lassign $fields edge name x y layer width
    lappend records [list $edge [expr {$edge in {north south} ? $x : $y}] $name $x $y $layer $width]
  }
  close $handle
}

# Pin sides against the specification
set counts [dict create north 0 east 0 south 0 west 0]
foreach record $records {
  lassign $record edge - name
  dict incr counts $edge
  set expected [specified_edge $level $name]
  if {$expected eq ""} {
    fail "$name has no side in the specification"
  } elseif {$expected ne $edge} {
    fail "$name is on the $edge edge, specified $expected"
  }
}
if {![llength $records]} {
  fail "no signal pins"
}
puts "Pins of $level: [join [lmap edge $edges {format "%s %d" $edge [dict get $counts $edge]}] {, }]"
if {$failures} {
  puts "FAIL  $level pin order: [expr {$failures == 1 ? "1 fault" : "$failures faults"}]"
  exit 1
}
puts "PASS  $level pin sides"
