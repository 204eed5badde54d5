# Scan chains of the top's own flops, kept within one clock domain each

# execute_dft_plan splits every clock domain into chains of at most the given
# length. Half the core domain's registers makes two core chains, and the
# smaller output and register domains one chain each.
set core_registers [llength [all_registers -cells -clock core_clk -edge_triggered]]
set chain_length [expr {($core_registers + 1) / 2}]
set_dft_config -max_length $chain_length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_chain_in_{}} \
  -scan_out_name_pattern {scan_chain_out_{}}
report_dft_plan

# Output ports for the chains exist before stitching, or a chain that ends on
# a flop driving a functional output would take that output as its scan out.
set block [ord::get_db_block]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set net [odb::dbNet_create $block scan_chain_out_$chain]
  set port [odb::dbBTerm_create $net scan_chain_out_$chain]
  $port setIoType OUTPUT
}
execute_dft_plan

# The new ports are merged into the RTL's scan ports, by the clock of each
# chain's cells: scan_in[16] and [17] for core_clk, [18] for out_clk and [19]
# for reg_clk.
set chain 0
set free_ports {}
foreach {port_in port_out} $scan_ports clock $scan_chain_clocks {
  dict lappend free_ports $clock [list $port_in $port_out]
}
while {[set temporary_in [$block findBTerm scan_chain_in_$chain]] ne "NULL"} {
  set temporary_out [$block findBTerm scan_chain_out_$chain]
  set head [[scan_load [$temporary_in getNet]] getInst]
  set head_name [string map {\\ {}} [$head getName]]
  set clock ""
  foreach candidate [lsort -unique $scan_chain_clocks] {
    foreach register [all_registers -cells -clock $candidate -edge_triggered] {
      if {[string map {\\ {}} [get_full_name $register]] eq $head_name} {
        set clock $candidate
      }
    }
  }
  if {$clock eq "" || ![dict exists $free_ports $clock] || ![llength [dict get $free_ports $clock]]} {
    flow_fail "no scan port left for chain $chain, clocked by '$clock'"
  }
  lassign [lindex [dict get $free_ports $clock] 0] port_in port_out
  dict set free_ports $clock [lrange [dict get $free_ports $clock] 1 end]

  # The chain's record in the database moves to the RTL's ports as well, or
  # the DEF writer would meet a deleted port.
  foreach record [[$block getDft] getScanChains] {
    if {[$record getName] eq "chain_$chain"} {
      $record setScanIn [$block findBTerm $port_in]
      $record setScanOut [$block findBTerm $port_out]
    }
  }
  foreach {temporary port} [list $temporary_in $port_in $temporary_out $port_out] {
    set net [$temporary getNet]
    set bterm [$block findBTerm $port]
    $bterm disconnect
    $temporary disconnect
    $bterm connect $net
    odb::dbBTerm_destroy $temporary
  }

  # The netlist writer joins an input port only to a net of its own name, so
  # each chain's nets take the names of the ports that they now reach.
  foreach port [list $port_in $port_out] {
    set net [[$block findBTerm $port] getNet]
    set old [$block findNet $port]
    if {$old ne "NULL" && [$old getName] ne [$net getName]} {
      if {[llength [$old getITerms]] || [llength [$old getBTerms]]} {
        flow_fail "net $port is still in use after the move"
      }
      odb::dbNet_destroy $old
    }
    $net rename $port
  }
  flow_note "chain $chain ($clock) now runs from $port_in to $port_out"
  incr chain
}
foreach net [$block getNets] {
  if {[string match scan_chain_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Chain order
# execute_dft_plan starts the top's chains 1.1 to 1.4 mm from their pins. Each
# chain is stitched again from the register nearest its scan input pin, always
# on to the nearest register left, and ends on the register nearest its scan
# output pin. The two core chains share the core registers west and east of
# their median. The database's own chain records
# keep the order of execute_dft_plan, so the DEF's SCANCHAINS section does too.
proc location_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {start finish cells} {
  global first_stages
  # The tail drives the scan output, so it is the register nearest the scan
  # output pin that is neither a synchronizer's first stage nor a register
  # driving a port of its own.
  lassign $finish x y
  set tail ""
  set tail_distance 0
  foreach cell $cells {
    if {[string map {\\ {}} [$cell getName]] in $first_stages || [llength [[output_net $cell] getBTerms]]} continue
    lassign [location_of $cell] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$tail eq "" || $distance < $tail_distance} {
      set tail $cell
      set tail_distance $distance
    }
  }
  if {$tail eq ""} {
    flow_fail "no register can end the chain"
  }

  set remaining [dict create]
  foreach cell $cells {
    if {$cell ne $tail} {
      dict set remaining $cell [location_of $cell]
    }
  }
  lassign $start x y
  set order {}
  while {[dict size $remaining]} {
    set best ""
    set best_distance 0
    dict for {cell location} $remaining {
      lassign $location cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $remaining $best] x y
    dict unset remaining $best
  }
  lappend order $tail
  return $order
}

proc stitch_chain {port_in port_out order} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $port_in] getNet]
  set out_port [$block findBTerm $port_out]
  foreach cell $order {
    [$cell findITerm SCD] disconnect
  }
  set net $in_net
  foreach cell $order {
    [$cell findITerm SCD] connect $net
    set net [output_net $cell]
  }
  $out_port connect $net
  $net rename $port_out
}

set handle [open $out/reports/synchronizer_first_stages.txt]
set first_stages [split [string trim [read $handle]] "\n"]
close $handle
set chains_by_clock [dict create]
foreach {port_in port_out} $scan_ports clock $scan_chain_clocks {
  dict lappend chains_by_clock $clock [list $port_in $port_out]
}
dict for {clock chains} $chains_by_clock {
  set cells {}
  foreach chain $chains {
    lassign $chain port_in port_out
    lappend cells {*}[trace_chain $port_in]
    set out_port [$block findBTerm $port_out]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {[$old_net getName] eq $port_out} {
      $old_net rename "scan_tail_[string map {[ _ ] {}} $port_out]"
    }
  }
  set chains [lsort -command {apply {{a b} {
    expr {[lindex [location_of [[ord::get_db_block] findBTerm [lindex $a 0]]] 0] -
          [lindex [location_of [[ord::get_db_block] findBTerm [lindex $b 0]]] 0]}
  }}} $chains]
  set by_x [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [location_of $cell] 0]}]]
  set share [expr {int(ceil([llength $by_x] / double([llength $chains])))}]
  set index 0
  foreach chain $chains {
    lassign $chain port_in port_out
    set part [lmap entry [lrange $by_x $index [expr {$index + $share - 1}]] {lindex $entry 0}]
    incr index $share
    set order [nearest_first [location_of [[ord::get_db_block] findBTerm $port_in]] \
      [location_of [[ord::get_db_block] findBTerm $port_out]] $part]
    stitch_chain $port_in $port_out $order
    lassign [location_of [lindex $order 0]] head_x head_y
    flow_note [format "chain %s: %d registers, head %s at %.1f, %.1f um" $port_in [llength $order] \
      [[lindex $order 0] getName] [expr {$head_x / 1000.0}] [expr {$head_y / 1000.0}]]
  }
}
