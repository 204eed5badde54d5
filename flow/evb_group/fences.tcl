# Store channel fence of the evb_group partition

proc store_banks {} {
  global bank_patterns
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $bank_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend banks $inst
      }
    }
  }
  return $banks
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return NULL
  }
  return $net
}

# Cells wired to the banks: the driver of every bank input, the reader of
# every bank output, and the registers that the readers load (the read
# capture register behind the bank multiplexers). Clock pins are left to the
# tree, whose nets are clock nets or, before the tree, driven by the port.
proc bank_cells {} {
  set cells [dict create]
  foreach bank [store_banks] {
    foreach iterm [$bank getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
          dict set cells [$driver getInst] 1
        }
        continue
      }
      foreach load [$net getITerms] {
        set reader [$load getInst]
        if {$load eq $iterm || [[$reader getMaster] isBlock]} continue
        dict set cells $reader 1
        foreach output [$reader getITerms] {
          if {![$output isOutputSignal] || [set read_net [signal_net $output]] eq "NULL"} continue
          foreach sink [$read_net getITerms] {
            if {[[[$sink getInst] getMaster] isSequential]} {
              dict set cells [$sink getInst] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

# Bank ties
# Tie repair gives every constant pin its own tie, over 400 cells along the
# bank edges. Neighbouring pins of one bank with the same constant share a tie
# again, a few pins within a short span. The placement stage's tie repair
# would split them once more, so this level repairs its ties here only.
proc group_bank_ties {max_pins max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span_dbu [expr {round($max_span * $units)}]
  set kept 0
  set removed 0
  foreach bank [store_banks] {
    set pins [dict create]
    foreach iterm [$bank getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set tie [$driver getInst]
      set master [[$tie getMaster] getName]
      if {![string match sg13g2_tie* $master] || [llength [$net getITerms]] != 2} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend pins $master [list $x $iterm $tie]
    }
    dict for {master entries} $pins {
      set group {}
      foreach entry [concat [lsort -integer -index 0 $entries] [list {}]] {
        if {[llength $group] && ([llength $entry] == 0 || [llength $group] == $max_pins ||
            [lindex $entry 0] - [lindex $group 0 0] > $span_dbu)} {
          lassign [lindex $group 0] x0 first_pin keeper
          set net [[$keeper findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
          set xs {}
          foreach member $group {
            lassign $member x iterm tie
            lappend xs $x
            if {$tie eq $keeper} continue
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr removed
          }
          lassign [$first_pin getAvgXY] found px py
          set mean_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
          $keeper setLocation $mean_x $py
          incr kept
          set group {}
        }
        if {[llength $entry]} {
          lappend group $entry
        }
      }
    }
  }
  flow_note "bank ties: $kept ties for [expr {$kept + $removed}] pins"

  # Tie repair leaves the ties on their pins, off the rows, where the grid
  # check would find them unconnected. Global placement places them.
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus NONE
    }
  }
}

# Channel region and its group
# The region covers the rows between the banks' halos over the banks' width.
# It is exclusive, so the placers keep every other cell out of it.
proc channel_box {} {
  set boxes {}
  foreach bank [store_banks] {
    lappend boxes [$bank getBBox]
  }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
  set y0 [$upper yMin]
  set y1 [$lower yMax]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin] &&
        [$box xMin] < [$lower xMax] && [$box xMax] > [$lower xMin]} {
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list [$lower xMin] $y0 [$lower xMax] $y1]
}

proc create_channel_fence {} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block store_channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[channel_box]
  odb::dbGroup_create $region store_channel
  update_fences
}

proc inside_box {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Before every legalization: cells newly wired to a bank pin join the group,
# such as hold buffers in front of the write data pins, and so do the clock
# buffers that the tree placed inside the channel. Members never leave.
proc update_fences {} {
  set block [ord::get_db_block]
  set group [$block findGroup store_channel]
  if {$group eq "NULL"} {
    return
  }
  set box [channel_box]
  set added 0
  foreach inst [bank_cells] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  set clock_buffers 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![inside_box $inst $box]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $group addInst $inst
        incr clock_buffers
        break
      }
    }
  }
  flow_note "channel fence: [llength [$group getInsts]] cells, $added wired to the banks and $clock_buffers clock buffers added"
}
