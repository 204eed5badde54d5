# Release 1.3: the partition's clock tree for power
# The tree builder takes the largest buffer of its list for every level
# unless told otherwise, and sg13g2_buf_16 presents as much capacitance as
# the eight flops of a leaf. The leaves take the four-drive buffer and the
# levels above them the eight-drive one, which keeps the insertion within
# 0.2 ns of release 1.2's ("Integration notes", "Release 1.3: clock power
# recovery").

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_dummy_loads 0
# The gated nets' leaves take the leaf buffer too, and the balance after the
# tree aims at the latest flop, since the macros now arrive after the flops
# and delaying flops to follow them only costs hold buffers at the macros.
set cts_resize_leaves 1
set cts_balance_to_flops 1

# Pins
# The pin placer follows the netlist and the placement, so release 1.2's
# netlist would move release 1.1's pins. They are placed from the released
# order instead.
set released_pin_order doc/pins/evb_group.txt
set pin_depth 0.72

# Routing
# No signal wire in the north and east margins, which hold no pins, so the
# final abstract ends where the placed one does (a Via2 on the core's east
# edge once reached 0.145 um past it).
set routing_keepout_edges {north east}
set routing_keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
