# Power grid of the top shilka_evb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal2 carries the chip's power and holds the top's supply pins. Its
# straps stay at 4 um, below the width at which the kit asks for 5 um of
# spacing between long parallel lines.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# One pair of TopMetal1 straps runs down the middle of the spine, the
# narrowest strip of rows.
lassign $topmetal1_strap width pitch spacing
set west_box [[[ord::get_db_block] findInst u_group0] getBBox]
set east_box [[[ord::get_db_block] findInst u_group2] getBBox]
set spine_middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair_start [expr {$spine_middle - $width - $spacing / 2.0 - [lindex $core_margin 0]}]
set offset [expr {$pair_start - floor($pair_start / $pitch) * $pitch}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -pitch $pitch -spacing $spacing -offset $offset
# The edge channels hold rows for the source links' port buffers. A Metal2
# pair along each channel's edges joins their rails to the band's, which
# reach TopMetal1. A cell can't sit over a strap, so the straps keep to the
# ends of the rows and leave the middle for the buffers.
set pdn_units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pdn_core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$pdn_core xMin] / $pdn_units}]
set core_x1 [expr {[$pdn_core xMax] / $pdn_units}]
set west_end [expr {floor(([$west_box xMin] / $pdn_units - $partition_halo - $core_x0) / 0.48) * 0.48}]
set east_start [expr {ceil(([$east_box xMax] / $pdn_units + $partition_halo - $core_x0) / 0.48) * 0.48}]
set core_width [expr {$core_x1 - $core_x0}]
foreach {net offset} [list VDD 0.0 VSS [expr {$west_end - $channel_strap_width}] \
                           VSS $east_start VDD [expr {$core_width - $channel_strap_width}]] {
  add_pdn_stripe -grid core_grid -layer Metal2 -width $channel_strap_width -pitch $core_width \
    -offset $offset -nets $net
}
add_pdn_connect -grid core_grid -layers {Metal1 Metal2}
lassign $topmetal2_strap width pitch offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its TopMetal1 straps. The top's TopMetal2
# straps run over them and join them by vias alone.
define_pdn_grid -name partition_grid -macro -cells evb_group -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen
