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
