# Widths and spacings of the TopMetal2 straps of a database, against the kit's TM2.bR
source flow/common/open.tcl
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
# Lines wider than 5 um keep 5 um apart where they run side by side for over 50 um
set wide 5.0
set gap 5.0
set run 50.0

# Straps and via pads on TopMetal2, each as {net x0 y0 x1 y1} in um
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set boxes {}
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ne "TopMetal2"} continue
          lappend boxes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach shape $boxes {
        lappend shapes [list [$net getName] {*}[lmap value $shape {expr {$value / $units}}]]
      }
    }
  }
}

# Straps are the shapes longer than the parallel run of the rule
set straps {}
set widths {}
foreach shape $shapes {
  lassign $shape net x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  if {$length > $run} {
    lappend straps $shape
    lappend widths [format %.3f $width]
  }
}
set pads [expr {[llength $shapes] - [llength $straps]}]
puts [format "TopMetal2: %d straps, %d via pads and short shapes" [llength $straps] $pads]
foreach width [lsort -real -unique $widths] {
  puts [format "  strap width %.3f um: %d straps" $width [llength [lsearch -all -exact $widths $width]]]
}
set widest_pad 0.0
foreach shape $shapes {
  lassign $shape net x0 y0 x1 y1
  if {max($x1 - $x0, $y1 - $y0) <= $run} {
    set widest_pad [expr {max($widest_pad, min($x1 - $x0, $y1 - $y0))}]
  }
}
puts [format "  widest short shape %.3f um" $widest_pad]

# Neighbours side by side: spacing across, and run length along
set spacings {}
set violations 0
set count [llength $straps]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $straps $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $straps $j] net_b bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0 && $overlap_x <= 0} {
      set spacing [expr {-$overlap_x}]
      set parallel $overlap_y
    } elseif {$overlap_x > 0 && $overlap_y <= 0} {
      set spacing [expr {-$overlap_y}]
      set parallel $overlap_x
    } else {
      continue
    }
    if {$parallel <= $run || $spacing > 20.0 * $gap} continue
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    lappend spacings [format %.3f $spacing]
    if {max($width_a, $width_b) > $wide && $spacing < $gap} {
      incr violations
      puts [format "  TM2.bR: %s and %s %.3f um apart over %.1f um" $net_a $net_b $spacing $parallel]
    }
  }
}
foreach spacing [lsort -real -unique $spacings] {
  puts [format "  spacing %.3f um between neighbours running over %.0f um: %d pairs" $spacing $run \
    [llength [lsearch -all -exact $spacings $spacing]]]
}
puts "TM2.bR violations: $violations"
if {$violations} {
  flow_fail "$violations pairs of wide TopMetal2 lines are closer than $gap um"
}
