# Names the partition gates of the faults that make check-antenna-gds lists
# at the top, for a record
# ANTENNA_POINTS holds one fault a line, "x y ratio" in the top's um, as
# scripts/check_antenna_gds.py prints them; ANTENNA_TOP_DB and
# ANTENNA_GROUP_DB are the two levels' final databases. Each point is taken
# into the partition instance that holds it, by its orientation, and every
# cell there with an input on a partition input's net is printed.
read_db $::env(ANTENNA_TOP_DB)
set top [ord::get_db_block]
set u [$top getDbUnitsPerMicron]
set parts {}
foreach inst [$top getInsts] { if {[[$inst getMaster] isBlock]} { lappend parts $inst } }
set db2 [odb::dbDatabase_create]
odb::read_db $db2 $::env(ANTENNA_GROUP_DB)
set pblock [[$db2 getChip] getBlock]
set f [open $::env(ANTENNA_POINTS)]
while {[gets $f line] >= 0} {
  lassign $line x y r
  set px [expr {round($x*$u)}]; set py [expr {round($y*$u)}]
  foreach p $parts {
    set b [$p getBBox]
    if {$px<[$b xMin] || $px>[$b xMax] || $py<[$b yMin] || $py>[$b yMax]} continue
    # Into the partition's own coordinates, by its orientation
    set o [$p getOrient]
    set lx [expr {$px - [$b xMin]}]; set ly [expr {$py - [$b yMin]}]
    set W [expr {[$b xMax]-[$b xMin]}]; set H [expr {[$b yMax]-[$b yMin]}]
    if {$o eq "MX"} { set ly [expr {$H - $ly}] } elseif {$o eq "MY"} { set lx [expr {$W - $lx}] } elseif {$o eq "R180"} { set lx [expr {$W-$lx}]; set ly [expr {$H-$ly}] }
    set found ""
    foreach inst [$pblock getInsts] {
      set ib [$inst getBBox]
      if {$lx>=[$ib xMin] && $lx<=[$ib xMax] && $ly>=[$ib yMin] && $ly<=[$ib yMax] && ![[$inst getMaster] isBlock]} {
        foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [llength [[$it getNet] getBTerms]]} { append found " [$inst getName]([[$inst getMaster] getName]).[[$it getMTerm] getName]=[[$it getNet] getName]" } }
      }
    }
    puts "$r $x $y [$p getName] $o:$found"
  }
}
