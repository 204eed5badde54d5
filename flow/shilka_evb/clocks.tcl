# Clock arrivals of the top by clock, with the partitions' own insertion

# The top's stages time the partitions by their clocked views.
set hardened_blocks [list evb_group $partition_timing_views]

# Late rising arrival at the slow corner of every register and partition clock
# pin, as {clock {pin ns}}. Clock gates are no sinks of the tree.
proc top_clock_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match sg13g2_*lgcp_* [[[$pin instance] cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ (\S+) \^} [$path tag] -> clock]} continue
      if {![dict exists $latest $clock] || [$path arrival] > [dict get $latest $clock]} {
        dict set latest $clock [$path arrival]
      }
    }
    $paths finish
    dict for {clock time} $latest {
      dict set found $clock [sta::get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
  return $found
}

proc is_partition_pin {name} {
  set pin [sta::find_pin $name]
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Rising clock insertion inside the partition, {min max} in ns, from the
# clock tree path arcs of its view at one corner
proc partition_insertion {corner} {
  global partition_timing_views
  set handle [open $partition_timing_views/evb_group_$corner.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set insertion {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;[^\}]*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $kind]
    if {![regexp $pattern $text -> rise]} {
      flow_fail "the $corner view of evb_group has no ${kind}_clock_tree_path"
    }
    lappend insertion $rise
  }
  return $insertion
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Insertion and skew of every clock at the top's own flops, the partition clock
# pins, and the partitions' flops behind them
proc report_top_clocks {stage} {
  global out
  lassign [partition_insertion slow] inner_min inner_max
  set handle [open $out/reports/$stage.clock.rpt w]
  puts $handle "slow corner, rising, late; partition flops from their pin plus $inner_min to $inner_max ns"
  dict for {clock pins} [top_clock_arrivals] {
    set own {}
    set partitions {}
    dict for {name time} $pins {
      if {[is_partition_pin $name]} {
        lappend partitions $name $time
      } else {
        lappend own $time
      }
    }
    lassign [statistics $own] low high mean
    puts $handle [format "%-8s own flops %5d  insertion min %.3f  max %.3f  mean %.3f  skew %.3f ns" \
      $clock [llength $own] $low $high $mean [expr {$high - $low}]]
    if {![llength $partitions]} continue
    set ends $own
    foreach {name time} $partitions {
      puts $handle [format "%-8s pin %-18s %.3f ns, its flops %.3f to %.3f ns" $clock $name $time \
        [expr {$time + $inner_min}] [expr {$time + $inner_max}]]
      lappend ends [expr {$time + $inner_min}] [expr {$time + $inner_max}]
    }
    lassign [statistics [dict values $partitions]] pin_low pin_high pin_mean
    lassign [statistics $ends] low high
    puts $handle [format "%-8s partition pins min %.3f  max %.3f  mean %.3f ns" $clock $pin_low $pin_high $pin_mean]
    puts $handle [format "%-8s domain with the partitions' flops: insertion %.3f to %.3f, skew %.3f ns" \
      $clock $low $high [expr {$high - $low}]]
  }
  close $handle
  puts [exec cat $out/reports/$stage.clock.rpt]
}
