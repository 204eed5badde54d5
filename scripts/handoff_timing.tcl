# Hand-off SPEF and Liberty of one level at one corner, from its final database
source flow/common/open.tcl

# With several corners loaded, the fast view would take the slow
# clock-to-output, so each corner gets a session of its own. The top times
# its partitions by their own hand-off views.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
if {$level eq "shilka_evb"} {
  set hardened_blocks [list evb_group $::env(HANDOFF_PARTITION_VIEWS)]
}
read_libraries [list $corner]
read_db $::env(HANDOFF_DATABASE)

# Extraction
# The kit's rules hold one nominal corner, and sign-off scales the
# capacitance by corner. The partition's settings carry no scale of their
# own, so they take the top's figures.
if {![array exists spef_capacitance_scale]} {
  array set spef_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_nominal.spef

set spef $views/${level}_$corner.spef
set scale $spef_capacitance_scale($corner)
if {$scale == 1.0} {
  file rename -force $out/${level}_nominal.spef $spef
} else {
  set handle [open $out/${level}_nominal.spef]
  set text [read $handle]
  close $handle
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  if {$scaled eq $text} {
    flow_fail "no C_UNIT line to scale in $out/${level}_nominal.spef"
  }
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  file delete $out/${level}_nominal.spef
}
read_spef $spef

# Constraints
# The views leave out the port driver, which write_timing_model would
# otherwise count into every arc. The top's SDC sets it unconditionally, so
# the command is idle while the SDC is read.
set ::clock_tree_built 1
set ::flow_timing_view 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_flow_constraints
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

# Liberty
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
flow_note "wrote $spef and $views/${level}_$corner.lib"
