# Flat timing of shilka_evb with every evb_group copy, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set group $::env(FLAT_GROUP)
set top $::env(FLAT_TOP)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set reports $out/$mode/$corner
file mkdir $reports

proc stop {message} {
  puts "FAIL  $::mode $::corner: $message"
  exit 1
}

set misses 0
proc judge {passed message} {
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::misses
  }
}

# Inputs
# Corner names are sign-off's, which are also the standard-cell Liberty
# names. The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set role [lindex [split $corner _] 0]
array set sram_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}
if {![info exists sram_corner($role)]} {
  stop "no SRAM view for a corner named $corner"
}
set libraries [list $::env(FLAT_PLATFORM)/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries $::env(FLAT_SRAM_LIB)/${macro}_$sram_corner($role).lib
}
set netlists [list $top/layout/final.v $group/layout/final.v]
set top_parasitics $top/parasitics/$corner.spef
set group_parasitics $group/parasitics/$corner.spef
foreach file [concat $libraries $netlists [list $top_parasitics $group_parasitics $sdc]] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Netlists
# The partition's netlist is read last, so that its full definition replaces
# any stub of evb_group in the top's netlist.
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design shilka_evb

set unresolved {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  stop "[llength $unresolved] unresolved cells: [join [lrange $unresolved 0 9] {, }]"
}

set copies [lmap copy [get_cells -filter "ref_name == evb_group" *] {get_full_name $copy}]
if {![llength $copies]} {
  stop "shilka_evb holds no evb_group copy"
}
foreach copy $copies {
  if {![llength [get_cells -quiet $copy/*]]} {
    stop "$copy holds no cells"
  }
}
puts "evb_group copies: $copies"

# Parasitics
# The top goes first, because reading it replaces the whole network of each
# net that crosses into a partition, and a copy's SPEF then adds its part of
# that net. Each file is read exactly once: a second read of a copy's SPEF adds
# its inner nets again instead of replacing them.
read_spef $top_parasitics
foreach copy $copies {
  read_spef -path $copy $group_parasitics
}

# Constraints
# The SDC's port budgets count from the mean clock arrival, which the sign-off
# helper measures only on a built tree, so the parasitics come first. The SDC
# sets its loads before that first timing query, so they need no second read
# of the parasitics. Clock-path slew limits are noted on the way for the check
# below.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [lindex $args end] {
      set name [get_name $clock]
      if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
        dict set ::clock_slew_limits $name $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
source $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Sign-off times with propagated clocks and 5% OCV on cells and nets. Both are
# set again here, so that the flat run never times with less than the SDC
# should have asked for.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Annotation
# A driver pin without a net or without loads (an unused SRAM output) needs
# no parasitics. A name that can't be found again counts as unannotated.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  if {[$pin net] eq "NULL" && ![$pin is_top_level_port]} {
    return 0
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    $edges next
    incr loads
  }
  $edges finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $reports/annotation.rpt w]
puts $handle $annotation
close $handle
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [has_loads $name]} {
    incr unannotated
  }
}
judge [expr {$unannotated == 0}] "$mode $corner parasitics: $unannotated loaded nets unannotated, see $reports/annotation.rpt"

# Slack
set paths $reports/paths.rpt
report_worst_slack -max -digits 3 > $paths
report_tns -max -digits 3 >> $paths
report_worst_slack -min -digits 3 >> $paths
report_tns -min -digits 3 >> $paths
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $paths

set slack {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set slack ${check}_wns [format %.3f [expr {min($worst, 1e6)}]]
  dict set slack ${check}_tns [format %.3f $total]
  judge [expr {$worst >= 0}] [format "%s %s %s WNS %.3f ns, TNS %.3f ns" $mode $corner $check $worst $total]
}

# Clock-pin slew
# Every pin of the clock tree is held to the SDC's clock-path limit of its
# clocks, where the SDC sets one.
set slew_over none
if {![dict size $clock_slew_limits]} {
  puts "NOTE  $mode $corner: the SDC sets no clock-path slew limit, so clock-pin slew has nothing to judge"
} else {
  set slew_over 0
  set handle [open $reports/clock_slew.rpt w]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set limits {}
    foreach clock [get_property $pin clocks] {
      if {[dict exists $clock_slew_limits [get_name $clock]]} {
        lappend limits [dict get $clock_slew_limits [get_name $clock]]
      }
    }
    if {![llength $limits]} continue
    set limit [tcl::mathfunc::min {*}$limits]
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts $handle [format "%-60s slew %.3f ns, limit %.3f ns" [get_full_name $pin] $slew $limit]
      incr slew_over
    }
  }
  close $handle
  judge [expr {$slew_over == 0}] "$mode $corner clock-pin slew: $slew_over pins over the SDC's limit, see $reports/clock_slew.rpt"
}

# Clock insertion and skew
# Measured at the slow corner in functional mode, from the clock ports to every
# flop and SRAM clock pin in the hierarchy. Clock gates are no sinks of the
# tree. The latest arrival is the late one with derate, and skew is the spread
# of the latest arrivals, as the flow's own clock report takes it. Every sink
# is taken at the rising edge of its clock pin.
proc sink_arrivals {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $clock]
        || ($side eq "max" && $time > [dict get $found $clock])
        || ($side eq "min" && $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set clock_lines {}
if {$mode eq "func" && $role eq "slow"} {
  set early {}
  set late {}
  set handle [open $reports/clock_sinks.rpt w]
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match sg13g2_*lgcp_* [get_property [$pin instance] ref_name]]} continue
    set earliest [sink_arrivals $pin min]
    dict for {clock latest} [sink_arrivals $pin max] {
      dict lappend late $clock $latest
      dict lappend early $clock [dict get $earliest $clock]
      puts $handle [format "%-10s %-60s %8.3f %8.3f" $clock [get_full_name $pin] [dict get $earliest $clock] $latest]
    }
  }
  close $handle

  set insertion_limit $::env(FLAT_INSERTION_MAX)
  set skew_limit $::env(FLAT_SKEW_MAX)
  set skew_clock $::env(FLAT_SKEW_CLOCK)
  set table [open $out/clocks.txt w]
  puts $table [format "%-10s %7s %9s %9s %9s" clock sinks earliest latest skew]
  foreach clock [lsort [lmap clock [sta::all_clocks] {get_name $clock}]] {
    if {![dict exists $late $clock]} {
      judge 0 "$clock reaches no flop or SRAM clock pin"
      lappend clock_lines "clock $clock sinks 0 result FAIL"
      continue
    }
    set sinks [llength [dict get $late $clock]]
    set earliest [tcl::mathfunc::min {*}[dict get $early $clock]]
    set latest [tcl::mathfunc::max {*}[dict get $late $clock]]
    set skew [expr {$latest - [tcl::mathfunc::min {*}[dict get $late $clock]]}]
    puts $table [format "%-10s %7d %9.3f %9.3f %9.3f" $clock $sinks $earliest $latest $skew]
    set passed [expr {$latest <= $insertion_limit}]
    judge $passed [format "%s insertion %.3f ns over %d sinks, limit %.1f ns" $clock $latest $sinks $insertion_limit]
    if {$clock eq $skew_clock} {
      set skew_passed [expr {$skew <= $skew_limit}]
      judge $skew_passed [format "%s skew %.3f ns, limit %.1f ns" $clock $skew $skew_limit]
      set passed [expr {$passed && $skew_passed}]
    }
    lappend clock_lines [format "clock %s sinks %d earliest %.3f latest %.3f skew %.3f result %s" \
      $clock $sinks $earliest $latest $skew [expr {$passed ? "PASS" : "FAIL"}]]
  }
  close $table
  puts [exec cat $out/clocks.txt]
}

# Result
set result [expr {$misses ? "FAIL" : "PASS"}]
set handle [open $reports/result.txt w]
puts $handle "$mode $corner [join $slack] unannotated $unannotated clock_slew_over $slew_over result $result"
foreach line $clock_lines {
  puts $handle $line
}
close $handle
exit [expr {$misses > 0}]
