# Worst static IR drop of the top by floorplan region, from sign-off's voltage maps
source flow/common/open.tcl
read_physical
read_db $::env(CHECK_DATABASE)
set folder $::env(IR_FOLDER)
set supply 1.2

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach name {u_group0 u_group1 u_group2 u_group3} {
  set box [[$block findInst $name] getBBox]
  set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
}
lassign $edges(u_group0) west_x0 north_y0 west_x1
lassign $edges(u_group2) east_x0 - east_x1
lassign $edges(u_group1) - - - south_y1

proc region_of {x y} {
  global west_x0 west_x1 east_x0 east_x1 north_y0 south_y1
  if {$x < $west_x0 || $x > $east_x1} {
    return "edge channels"
  }
  if {$y >= $south_y1 && $y <= $north_y0} {
    return band
  }
  if {$x >= $west_x1 && $x <= $east_x0} {
    return [expr {$y > $north_y0 ? "north spine" : "south spine"}]
  }
  return margins
}

set regions {band "north spine" "south spine" "edge channels" margins "partition pins"}
puts [format "%-6s %-14s %10s %8s  %s" Net Region "Drop (mV)" "Drop (%)" "Worst instance"]
foreach net {VDD VSS} {
  set file $folder/$net.voltage.csv
  if {![file exists $file]} {
    flow_fail "$file is missing"
  }
  set handle [open $file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    flow_fail "$file: unexpected header '$header'"
  }
  array unset worst
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      flow_fail "$file: unparsed line '$line'"
    }
    lassign $fields instance - - x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set region [expr {[string match u_group* $instance] ? "partition pins" : [region_of $x $y]}]
    if {![info exists worst($region)] || $drop > [lindex $worst($region) 0]} {
      set worst($region) [list $drop $instance]
    }
    incr count
  }
  close $handle
  if {!$count} {
    flow_fail "$file holds no voltages"
  }
  foreach region $regions {
    if {![info exists worst($region)]} continue
    lassign $worst($region) drop instance
    puts [format "%-6s %-14s %10.3f %8.3f  %s" $net $region [expr {$drop * 1000.0}] [expr {100.0 * $drop / $supply}] $instance]
  }
}
