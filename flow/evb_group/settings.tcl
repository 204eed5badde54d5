# Settings of the evb_group partition, by stage

# Views of hardened blocks below this level
set hardened_blocks {}

# Floorplan
set target_utilization 0.53
set planned_outline {1240.0 830.0}
set core_margin {4.80 3.78}
set macro_halo 10.0
set bank_channel 45.0
set north_gap 20.0
set bank_patterns {*bank0* *bank1*}
set index_pattern *index*
# Die size: empty derives it from each synthesis at 53%. At RTL freeze the
# derived size is written here, and check_floorplan then holds later netlists
# to it.
set die_size {}

# Pins
set pin_layers {Metal3 Metal4}
set west_pins {src_valid[*] src_data[*] src_ready[*]}
set south_walk_pins {walk_req_valid walk_req_event[*] walk_req_ready walk_sum_valid walk_sum_present[*]
                     walk_sum_lines[*] walk_line_valid walk_line_data[*] walk_line_last walk_line_ready
                     walk_last_event[*] walk_last_valid walk_busy_event[*] walk_busy_valid}
set south_control_pins {core_rst_n spill_open csr_valid csr_write csr_addr[*] csr_wdata[*] csr_rdata[*]
                        scan_en test_mode scan_in[*] scan_out[*]}
set clock_pin core_clk
set clock_pin_inset 20.0

# Power grid: width, pitch and offset of each strap layer
set rail_width 0.44
set topmetal1_strap {4.0 50.4 12.0}
set sram_metal5_strap {2.0 15.12 4.0}

# Placement
set place_density 0.65
set place_options {}
set signal_layers {Metal2 Metal5}

# Scan
set scan_chains 4
set scan_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
