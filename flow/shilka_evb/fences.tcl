# Edge channel fence of the top shilka_evb
#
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

proc update_fences {} {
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

# The region replaces the floorplan's blockages over the channels once the
# port buffers exist, since the global placer diverges on an empty region and
# the legalizer rejects cells under a blockage.
proc create_fences {} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block edge_channels]
  $region setRegionType EXCLUSIVE
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
  }
  odb::dbGroup_create $region edge_channels
  update_fences
}

# Hold repair with the fence in place
# A hold buffer that repair puts on a source link lands in an edge channel
# before it joins the channel's fence, and the placement inside hold repair
# finds no site for it outside the fence within 100 rows (DPL-0036, seen at
# global route on two such buffers). Legalization then lets the new buffers
# of the links join the fence, and repair goes on from there.
proc repair_hold_in_fences {margin} {
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {repair_timing -hold -hold_margin $margin} error]} {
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
