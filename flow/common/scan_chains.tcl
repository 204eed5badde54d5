# Scan chain tracing and clean-up after execute_dft_plan

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# Cells of the chain that starts at a scan input port, in shift order
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set load [scan_load $net]
    if {$load eq ""} break
    set inst [$load getInst]
    if {[lsearch -exact $cells $inst] >= 0} {
      flow_fail "scan chain from $port loops at [$inst getName]"
    }
    lappend cells $inst
    set net [output_net $inst]
  }
  return $cells
}

proc net_of_port {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

# Tie cells that held the unused scan outputs now drive nothing
proc remove_dangling_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set iterm [lindex [lmap term [$inst getITerms] {
      expr {[[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue]}
    }] 0]
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  flow_note "removed $removed tie cells left without loads"
}

# A chain must not end on a synchronizer's first stage, whose output then
# reaches a port. Such a cell moves to the head of its chain.
proc move_synchronizer_to_head {chain_index port_in port_out} {
  global first_stages
  set cells [trace_chain $port_in]
  set last [lindex $cells end]
  if {[string map {\\ {}} [$last getName]] ni $first_stages || [llength $cells] < 2} return
  set previous [lindex $cells end-1]
  set head [lindex $cells 0]
  set in_net [net_of_port $port_in]
  set out_port [[ord::get_db_block] findBTerm $port_out]
  # The synchronizer's output net still bears the port's name, which the
  # written netlist would read as the port itself, so it is renamed.
  set old_net [output_net $last]
  $out_port disconnect
  $old_net rename "[string map {\\ {} [ _ ] {}} [$last getName]]_q"
  $out_port connect [output_net $previous]
  set last_scan_input [$last findITerm SCD]
  $last_scan_input disconnect
  $last_scan_input connect $in_net
  set head_scan_input [$head findITerm SCD]
  $head_scan_input disconnect
  $head_scan_input connect [output_net $last]
  flow_note "chain $chain_index ended on [$last getName], which now heads it"
}

proc finish_scan_chains {} {
  global out scan_ports first_stages
  set handle [open $out/reports/synchronizer_first_stages.txt]
  set first_stages [split [string trim [read $handle]] "\n"]
  close $handle
  remove_dangling_ties
  set report [open $out/reports/scan_chains.rpt w]
  set index 0
  foreach {port_in port_out} $scan_ports {
    move_synchronizer_to_head $index $port_in $port_out
    set cells [trace_chain $port_in]
    set last [lindex $cells end]
    set reaches_port [expr {[llength $cells] > 0 &&
      [lsearch -exact [lmap term [[output_net $last] getBTerms] {$term getName}] $port_out] >= 0}]
    puts $report [format "%-14s %-14s %6d  %s .. %s  %s" $port_in $port_out [llength $cells] \
      [[lindex $cells 0] getName] [$last getName] [expr {$reaches_port ? "" : "NOT CONNECTED"}]]
    if {!$reaches_port} {
      close $report
      flow_fail "scan chain from $port_in does not reach $port_out"
    }
    incr index
  }
  close $report
  puts [exec cat $out/reports/scan_chains.rpt]
}
