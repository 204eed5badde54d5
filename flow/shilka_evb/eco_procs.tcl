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
