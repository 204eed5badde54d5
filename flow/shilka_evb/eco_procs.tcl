# Extraction, reports and net records of the top's ECO and final stages

# Extracted wires at every corner. Sign-off extracts once at nominal RC and
# scales the capacitance by corner (its slow SPEF reads C_UNIT 1.12 PF, its
# fast one 0.88), and the copies here do the same, so that a stage sees the
# loads and delays that sign-off will.
# Extraction reorders the wires of the session's database and drops the
# router's patches, after which the detailed router stops on them (DRT-1010,
# a non-orthogonal wire). A stage that routes must therefore write its
# database first, or read the parasitics of an earlier session.
proc extract_routed {name} {
  global out platform
  file mkdir $out/scratch
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/scratch/$name.spef
  scale_extraction $name
  read_extracted $name
}

proc scale_extraction {name} {
  global out corners spef_capacitance_scale
  set handle [open $out/scratch/$name.spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $spef_capacitance_scale($corner) PF"]
    if {$scaled eq $text && $spef_capacitance_scale($corner) != 1.0} {
      flow_fail "no C_UNIT line to scale in $name.spef"
    }
    set handle [open $out/scratch/${name}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

proc read_extracted {name} {
  global out corners
  foreach corner $corners {
    set file $out/scratch/${name}_$corner.spef
    if {![file exists $file]} {
      flow_fail "no extraction $file"
    }
    read_spef -corner $corner $file
  }
}

proc eco_report {stage} {
  report_stage $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/reports/${stage}_electrical.rpt
  flow_note [format "%s: %d slew, %d load, %d fanout violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# The nets and cells as routed, to find what repair changes
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc changed_nets {before after} {
  set changed {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization of the cells that repair added or resized
# Every other placed cell is held where it stands, so legalization can't
# push logic and clock buffers aside to seat new buffers. The fences are
# updated first, and a cell that they move into its region is free as well.
# A resized cell that the routed database holds FIRM must be free to move
# off the neighbours that it now overlaps (DPL-0033, seen on a register that
# setup repair sized up). Returns the counts of added and resized cells.
proc legalize_changed {masters_before} {
  set block [ord::get_db_block]
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  update_fences
  set held {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
      }
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict get $locations $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {1300 800}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [list $added $resized]
}

# Violations in the router's final report, which it leaves empty when clean
proc router_violations {report} {
  if {![file exists $report]} {
    flow_fail "the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    flow_fail "no violation read from the router's report $report"
  }
  return $count
}

# Antenna repair places its diodes without regard to the fences, so one can
# land in an exclusive region whose group it is not in. The routing stage
# moves such diodes; this stage stops on a new one.
proc check_stray_diodes {masters_before} {
  global antenna_diode
  set block [ord::get_db_block]
  set stray {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode || [$inst getGroup] ne "NULL"} continue
    if {[dict exists $masters_before [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE"} continue
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          lappend stray "[$inst getName] in [$region getName]"
        }
      }
    }
  }
  if {[llength $stray]} {
    flow_fail "antenna diodes in exclusive regions: [join $stray {, }]"
  }
}
