# Settings of the top shilka_evb, by stage

# Views of hardened blocks below this level
set hardened_blocks {evb_group build/evb_group/abstract}

# Floorplan
# Channel and band widths lie on the track grid: 0.48 um across vertical
# tracks and 0.42 um across horizontal ones.
set core_margin {4.80 3.78}
set edge_channel 14.88
set south_inset 14.88
set spine_width 59.52
set band_height 294.00
set north_channel 14.70
set south_channel 14.70
set partition_halo 1.0
set plain_channel_limit 30.0
# Instance, orientation and place: row and column
set partitions {
  u_group0 R0   north west
  u_group1 MX   south west
  u_group2 MY   north east
  u_group3 R180 south east
}

# Pins
set pin_layers {Metal3 {Metal2 Metal4}}

# Power grid
set rail_width 0.44
# Width and pitch, then the gap inside a pair for TopMetal1, the offset for TopMetal2
set topmetal1_strap {4.0 50.4 8.0}
set topmetal2_strap {4.0 50.4 20.0}

# Placement
set place_density 0.70
# Keeping the timing-driven buffering inside global placement crashes the
# placer at this level (signal 11 in the wire-length gradient), so it is
# only used to weight nets, and repair buffers after placement.
set place_options {-keep_resize_below_overflow 0}
set signal_layers {Metal2 TopMetal1}

# Scan: the top's own chains, core_clk twice, then out_clk and reg_clk
set scan_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]}
set scan_chain_clocks {core_clk core_clk out_clk reg_clk}
