# Pins of the top shilka_evb, placed at the floorplan and again after rough placement

# Released pin order
# Every signal pin goes back to the place that the released layout gave it
# (doc/pins/shilka_evb.txt), so the chip's wiring to the block carries over
# from one release to the next.
set pin_count 0
set handle [open $released_pin_order]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name x y layer width
  if {[get_ports -quiet $name] eq ""} {
    flow_fail "released pin order: $name is no port of the design"
  }
  set size [expr {$edge in {north south} ? [list $width $pin_depth] : [list $pin_depth $width]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr pin_count
}
close $handle

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  flow_fail "released pin order places $pin_count pins of $signal_ports"
}
flow_note "released pin order: $pin_count pins placed from $released_pin_order"
