# Extraction, reports and net records of the top's ECO and final stages

# Extracted wires at every corner. Sign-off extracts once at nominal RC and
# scales the capacitance by corner (its slow SPEF reads C_UNIT 1.12 PF, its
# fast one 0.88), and the copies here do the same, so that this stage sees
# the loads and delays that sign-off will.
proc extract_routed {name} {
  global out platform corners spef_capacitance_scale
  file mkdir $out/scratch
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/scratch/$name.spef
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
    read_spef -corner $corner $out/scratch/${name}_$corner.spef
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
    if {[$net getSigType] ne "SIGNAL"} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}


# The band's top row under each north partition ends 2.94 um below it, and
# the grid's TopMetal1 straps stop short of its upper rail, which then hangs
# on its Metal1 alone: its cells read 0.835% of drop on VSS at sign-off, over
# the top's 0.8% (runs/signoff-top-1.rst). The row goes where it lies under
# a partition, and legalization moves its cells to the rows below.
proc band_top_rows_out_of_use {} {
  global band_top_clearance
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set removed 0
  foreach name {u_group0 u_group2} {
    set box [[$block findInst $name] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set top [$box yMin]
    set limit [expr {$top - round($band_top_clearance * $units)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= $limit || [$row_box yMin] >= $top} continue
      if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
      set site [$row getSite]
      set site_width [$site getWidth]
      set row_name [$row getName]
      set orientation [$row getOrient]
      set row_x [$row_box xMin]
      set row_y [$row_box yMin]
      set row_x1 [$row_box xMax]
      set west_sites [expr {$row_x < $x0 ? ($x0 - $row_x) / $site_width : 0}]
      set east_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
      set east_sites [expr {$east_x < $row_x1 ? ($row_x1 - $east_x) / $site_width : 0}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${row_name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${row_name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $site_width
      }
      incr removed [expr {($x1 - $x0) / $site_width}]
    }
  }
  flow_note "band rows under the north partitions: $removed sites taken out of use"
}
