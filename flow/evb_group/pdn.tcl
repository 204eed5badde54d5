# Power grid of the evb_group partition

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on Metal1 join the vertical TopMetal1 straps through via stacks. Metal5
# runs parallel to the rails, so it carries straps only over the SRAMs. The
# partition's supply pins are the TopMetal1 straps, which the top reaches from
# TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
lassign $topmetal1_strap width pitch offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Horizontal Metal5 stripes cross the SRAMs' upright Metal4 supply pins.
define_pdn_grid -name sram_grid -macro -cells $sram_macros -grid_over_boundary
lassign $sram_metal5_strap width pitch offset
add_pdn_stripe -grid sram_grid -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
