# Settings of the evb_group partition, by stage

# Views of hardened blocks below this level
set hardened_blocks {}

# Floorplan
set target_utilization 0.53
set planned_outline {1240.0 830.0}
set core_margin {4.80 3.78}
set macro_halo 10.0
set north_gap 20.0
set bank_patterns {*bank0* *bank1*}
set index_pattern *index*
# Die size, derived at 53% from the synthesis of the frozen RTL. Emptied, the
# floorplan derives it from each synthesis again. On this outline the
# floorplan check holds later netlists to 53% within its tolerance.
set die_size {1250.88 790.02}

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
# The pin placer follows the netlist and the placement, so a new netlist
# would move the released pins. They are placed from the released order.
set released_pin_order doc/pins/evb_group.txt
set pin_depth 0.72

# Power grid: width, pitch and offset of each strap layer
set rail_width 0.44
set topmetal1_strap {4.0 50.4 12.0}
set sram_metal5_strap {2.0 15.12 4.0}

# Placement
set place_density 0.65
set port_buffer sg13g2_buf_4
# Setup repair at every stage times the core reset 1.0 ns later than its
# budget of half the period (4.854 ns), and at global route with the margin
# below on top, so its fanout tree keeps release 1.3's recovery slack
# (+1.343 ns). Repair against the budget alone left a tree of eight
# one-drive buffers and +0.27 ns at global route.
set repair_input_delays {core_rst_n core_clk 5.854}
set place_options {}
set signal_layers {Metal2 Metal5}

# Scan
set scan_chains 4
set scan_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}

# Clock tree
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most eight sinks and the root gets a buffer every 100 um.
# The tree builder takes the largest buffer of its list for every level
# unless told otherwise, and sg13g2_buf_16 presents as much capacitance as
# the eight flops of a leaf. So the leaves take the four-drive buffer and the
# levels above them the eight-drive one ("Integration notes", "Clock trees
# and clock power").
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_dummy_loads 0
# The gated nets' leaves take the leaf buffer too, and the balance after the
# tree aims at the latest flop, since the macros arrive after the flops and
# delaying flops to follow them only costs hold buffers at the macros.
set cts_resize_leaves 1
set cts_balance_to_flops 1
set cts_cluster_size 8
# Fanout limit of a clock net, the kit's Liberty default_max_fanout
set clock_fanout_limit 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_macro_cluster_size 8
set cts_macro_cluster_diameter 100
# Skew repair after the tree: window below the latest sink and delay cell
set cts_skew_window 0.28
set cts_delay_buffer sg13g2_buf_2
set cts_skew_rounds 8
# Hold margin of every repair, in ns. Global route reads the 100 worst hold
# endpoints up to 0.071 ns more optimistic than sign-off does, so the margin
# covers that measured spread (runs/rc-calibration-1.rst).
set hold_margin 0.08
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Global route
# Metal2 carries the cells' pins and the macros' pin escapes, so it and Metal3
# keep the most room.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Setup margin of timing repair at global route, in ns. Global route reads
# the worst paths up to 0.082 ns more optimistic than sign-off on nine in
# ten of the 100 worst endpoints (runs/rc-calibration-1.rst), and the release
# holds core_clk setup within 0.1 ns of release 1.3's +0.554 ns. With a
# margin of 0.1 ns the first build of release 1.4 signed off at +0.287 ns.
set grt_setup_margin 0.5
# Slew and load margin of electrical repair at global route, in percent. The
# fitted table reads the average net, and without a margin the first
# partition built on it had SRAM read-data nets 20% over the macro's load
# limit at sign-off. So the margin is the top's, from the spread of long
# nets (runs/rc-calibration-1.rst).
set grt_repair_margin 40
# No signal wire in the north and east margins, which hold no pins, so the
# final abstract ends where the placed one does (a Via2 on the core's east
# edge once reached 0.145 um past it).
set routing_keepout_edges {north east}
set routing_keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# Detailed route and fill
set route_end_iteration 64
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
