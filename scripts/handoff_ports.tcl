# Port lists and verdicts shared by the hand-off read-back checks

set failures 0

# The condition is evaluated in the caller's scope
proc check {condition message} {
  set passed [uplevel 1 [list expr $condition]]
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $message"
  if {!$passed} {
    incr ::failures
  }
}

# Ports of a module, bit by bit, from a Verilog netlist: the names in its
# header, each with the width of its declaration
proc verilog_ports {file module} {
  set handle [open $file]
  set header ""
  set widths {}
  set state before
  while {[gets $handle line] >= 0} {
    if {$state eq "before" && [regexp "^\\s*module\\s+$module\\s*\\((.*)" $line -> rest]} {
      set state header
      set line $rest
    }
    if {$state eq "header"} {
      append header $line
      if {[string first ";" $line] >= 0} {
        set state body
      }
      continue
    }
    if {$state eq "body"} {
      if {[regexp {^\s*endmodule} $line]} break
      if {[regexp {^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> msb lsb name]} {
        dict set widths $name [list $msb $lsb]
      }
    }
  }
  close $handle
  if {$state ne "body"} {
    error "no module $module in $file"
  }
  set ports {}
  foreach name [split [string map {" " "" "\t" "" ")" "" ";" ""} $header] ,] {
    if {$name eq ""} continue
    if {![dict exists $widths $name]} {
      error "port $name of $module in $file has no declaration"
    }
    lassign [dict get $widths $name] msb lsb
    if {$msb eq ""} {
      lappend ports $name
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  return $ports
}

proc missing_from {names present} {
  set missing {}
  foreach name $names {
    if {![dict exists $present $name]} {
      lappend missing $name
    }
  }
  return $missing
}

# Names for a verdict: none, or the first twenty and a count of the rest
proc names_of {names} {
  if {![llength $names]} {
    return none
  }
  set shown [join [lrange $names 0 19] " "]
  if {[llength $names] > 20} {
    append shown " and [expr {[llength $names] - 20}] more"
  }
  return $shown
}
