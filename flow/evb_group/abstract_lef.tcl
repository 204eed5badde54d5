# Abstract of the partition for the top
#
# Every occupied layer is obstructed whole, except TopMetal1: there the
# partition holds only its supply straps, which the abstract keeps as pin
# shapes, so the top may run signals between them over the partition.
proc write_partition_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set obs [string first "  OBS" $text]
  if {$obs < 0} {
    flow_fail "$file has no obstruction section"
  }
  set head [string range $text 0 [expr {$obs - 1}]]
  set tail [string range $text $obs end]
  set count [regsub {\n *LAYER TopMetal1 ;(\n *RECT[^\n]*)+} $tail "" tail]
  if {$count != 1} {
    flow_fail "$file: expected one TopMetal1 obstruction, found $count"
  }
  set handle [open $file w]
  puts -nonewline $handle $head$tail
  close $handle
}
