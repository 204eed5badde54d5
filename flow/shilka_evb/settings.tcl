# Settings of the top shilka_evb, by stage

# Views of hardened blocks below this level
set hardened_blocks {evb_group build/evb_group/abstract}

# Floorplan
# Channel and band widths lie on the track grid: 0.48 um across vertical
# tracks and 0.42 um across horizontal ones.
set core_margin {4.80 3.78}
# The spine between partitions 0 and 2 carries the north-edge signals up from
# the band beside its own cells, about 150 upright wires at the routing
# adjustments below, so it is 89.76 um wide. Partitions 1 and 3 sit under 0
# and 2, and the gap between them is the south spine, which holds the core
# clock trunk and the logic of the south-edge ports.
# The edge channels hold the source links' port and hold buffers, and at
# 14.88 um the hold buffers that routing's repair added congested them; at
# 29.76 um they stay within the 30 um of a plain channel.
set edge_channel 29.76
set south_inset 0.0
set spine_width 89.76
set band_height 336.00
set north_channel 14.70
set south_channel 14.70
set partition_halo 1.0
set plain_channel_limit 30.0
# The spine's lowest rows above the band, its mouth, hold only the north
# spine's own cells, so that their upright tracks carry the nets between the
# band and the north spine. The floorplan check counts those nets.
set spine_mouth_height 60.48
# Instance, orientation and place: row and column
set partitions {
  u_group0 R0   north west
  u_group1 MX   south west
  u_group2 MY   north east
  u_group3 R180 south east
}

# Pins
# The released order, which scripts/pin_order.tcl writes from the final
# layout; pins are 0.72 um deep from the die edge.
set released_pin_order doc/pins/shilka_evb.txt
set pin_depth 0.72
set north_ports {evt_* reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}

# North spine
# Registers by clock and name that sit beside the north pins: the register
# side of the register port and the event output stage's own, besides the
# registers that drive a north pin. Synthesis names a register after the net
# it drives, so the word stage's output registers read u_out_stage.word_*
# and stay out of this list; and a register's name ends in its cell type
# ($_DFFE_PN0P_ and the like). The output stage's own registers are its skid
# entry, the open-event flag and the owed filler, so that the ready logic
# that loads them and the output register sits in the spine as well.
set north_spine_registers {reg_clk u_reg_port.* out_clk u_out_stage.skid_* out_clk u_out_stage.open_q* out_clk u_out_stage.cut_q*}

# Event FIFO read group
# The FIFO, with its storage, and the word stage's registers, which synthesis
# names after the output stage's inputs that they drive. The region sits
# under the mouth with 15 rows between it and the north partitions, for the
# register port's core side, the cells that the spine's fence sends down and
# the partitions' pin logic: with five rows that strip overflowed at global
# route, and with ten the repair buffers at global route filled it and
# legalization pushed cells 300 um along it. It is 55 rows high, so that the
# band keeps 71 um below it where the south spine's nets enter, which
# overflowed with 20 um. Its members fill 60% of it after synthesis.
set fifo_read_registers {u_event_fifo.* u_word_stage.* u_out_stage.word_*}
set fifo_read_gap 56.7
set fifo_read_height 207.9
set fifo_read_density 0.60

# Power grid
set rail_width 0.44
# Width and pitch, then the gap inside a pair for TopMetal1, the offset for TopMetal2
set topmetal1_strap {4.0 50.4 8.0}
set topmetal2_strap {4.0 50.4 20.0}
# Width of the Metal2 straps along the edge channels
set channel_strap_width 0.6
# Metal2 jumpers from a rail that the straps miss to the nearest rail of its
# net that they reach: width for three Via1 cuts, and reach of two rows
set rail_jumper_width 1.3
set rail_jumper_reach 7.56

# Placement
# The band's centre takes the clock tree's and repair's buffers after
# placement, which at 0.70 moved the merge's cells by up to 240 um.
set place_density 0.55
# Keeping the timing-driven buffering inside global placement crashes the
# placer at this level (signal 11 in the wire-length gradient), so it is
# only used to weight nets, and repair buffers after placement.
# The source links' buffers go into the edge channels beside their ports
set port_buffer sg13g2_buf_4
# With the FIFO read region in the band, the placer's default step let the
# north spine's region oscillate until it stopped on divergence (GPL-0307),
# at the FIFO region's densities of 0.50, 0.55 and 0.60. A smaller step
# converged.
set place_options {-keep_resize_below_overflow 0 -max_phi_coef 1.02}
set signal_layers {Metal2 TopMetal1}

# Scan: the top's own chains, core_clk twice, then out_clk and reg_clk
set scan_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]}
set scan_chain_clocks {core_clk core_clk out_clk reg_clk}

# Clock tree
# The top's tree and its repairs time the partitions by views of the
# partition with its own tree built, which give its clock insertion as clock
# tree path arcs.
set partition_timing_views build/shilka_evb/partition_views
# The root keeps sg13g2_buf_16 for the trunk from the south edge, and the
# levels below take smaller buffers, as in the partition ("Integration
# notes", "Clock trees and clock power").
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_dummy_loads 0
# The gated nets' leaves and out_clk's take the leaf buffer too
set cts_resize_leaves 1
set cts_cluster_size 8
# Fanout limit of a clock net, the kit's Liberty default_max_fanout
set clock_fanout_limit 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# Distance of each partition pair's trunk buffer into the band
set cts_trunk_inset 10.0
# Balance with the partitions after the tree: window under the latest
# partition's flops, delay cell and its delay at the slow corner
set cts_skew_window 0.2
set cts_delay_buffer sg13g2_buf_4
set cts_delay_step 0.12
set cts_skew_rounds 10
# Hold margin of every repair, in ns. The measured spread of global route
# against sign-off is at most 0.043 ns optimistic on the 100 worst hold
# endpoints of each clock (runs/rc-calibration-1.rst).
set hold_margin 0.07
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair
# The one- and two-drive buffers and the delay cells stay out of electrical
# and setup repair. Fanout trees on the band's long nets then start at
# four-drive buffers. With the buffers alone left out, fanout repair took
# the delay cells as its weakest buffers.
set repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global route
# Metal2 and Metal3 keep room for the cells' pins, though less than in the
# partition: the top's rows are sparser, and at 0.65 and 0.5 its global
# route overflowed by about 600 at the spine's ends alone.
set routing_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Slew and load margin of electrical repair at global route, in percent, and
# the longest wire it leaves unbuffered, in um. The margin comes from the
# measured spread: one net in a hundred of 300 um or more extracts 35% above
# its global-route estimate (runs/rc-calibration-1.rst).
set grt_repair_margin 40
set grt_max_wire_length 500
# Setup margin of timing repair at global route, in ns. The measured spread
# asks for 0.2: on nine in ten of each clock's 100 worst endpoints global
# route reads at most 0.168 ns (out_clk) more optimistic than sign-off
# (runs/rc-calibration-1.rst). The top takes 0.35, since its worst
# core_clk path, in the walk sequencer, loses about 0.07 ns to the
# legalization after repair: repaired to 0.2 ns on one build of release 1.4
# (runs/release-8.rst), it ended global route at +0.131 ns, and with the
# about 0.4 ns that sign-off reads above global route on that path
# (runs/rc-calibration-2.rst) it would have come out at the release's limit,
# release 1.3's +0.631 ns less 0.1 ns. Repaired to 0.35 ns, it ended at
# +0.377 ns.
set grt_setup_margin 0.35
# The output clock's paths are repaired to 0.9 ns more than the margins, at
# global route and in the ECO, by a setup uncertainty of 1.14 ns in place of
# its 0.24 ns while repair runs, since the release's target for that clock
# is at least +1.0 ns at sign-off. The register clock's paths are repaired
# to release 1.3's worst slack of that clock (+21.897 ns at sign-off), by a
# setup uncertainty of 23.35 ns in place of its 1.5 ns: the ports' external
# delays leave its port paths about 22 ns, and one of them, from the last
# flop of the register clock's scan chain to its scan output through the
# south waypoint, signed off 0.113 ns below that figure when left alone.
set repair_clock_margins {out_clk 1.14 reg_clk 23.35}
# Setup margin of the ECO on the routed layout, in ns
set setup_margin 0.1
# Slew and load margin of the ECO on the routed layout, in percent
set eco_margin 10
# Capacitance of the extracted wires by corner, as sign-off scales it
array set spef_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
set antenna_diode sg13g2_antennanp
# Buffer that splits the south-edge nets where the south spine meets the band
set waypoint_buffer sg13g2_buf_4
set antenna_iterations 5
# After detailed routing the repair aims 10% under the limit: without a
# margin one long register-port net came out at a ratio of 228 against 200.
set antenna_ratio_margin 10
# The rounds of repair and rerouting converge slowly at this level (16, 5, 2
# and 1 violations), so there may be five.
set antenna_route_rounds 5

# Detailed route and fill
set route_end_iteration 64
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
