# Release 1.3: the top's clock trees for power, on release 1.3's partition
# The root keeps sg13g2_buf_16 for the trunk from the south edge, and the
# levels below take smaller buffers, as in the partition ("Integration
# notes", "Release 1.3: clock power recovery").

# Views of the partition
set hardened_blocks {evb_group build/evb_group-power/abstract}
set partition_timing_views build/shilka_evb-power/partition_views

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_dummy_loads 0
# The gated nets' leaves and out_clk's take the leaf buffer too
set cts_resize_leaves 1
