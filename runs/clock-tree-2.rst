Clock tree of shilka_evb
========================

The top's core clock reaches 3,436 of its own flops, 32 clock gates and the
four partition clock pins, while the output and register clocks reach 65 and
95 flops. The trees were built on the placed top of placement-3 (band of
294 um) with ``make -o build/shilka_evb/3_place.odb cts-shilka_evb``, four
threads. Every figure is the slow corner's late rising arrival with placement
parasitics, from the stage's report (``reports/4_cts.clock.rpt``). A
partition's own flops are counted at its pin's arrival plus the insertion of
its timing view, so the domain skew is an estimate.

Partition views
---------------

The early abstract is written from the placed partition with ideal clocks.
Its clock pin carries the whole unbuffered clock net, and its arcs leave out
the partition's clock insertion::

  abstract, slow:  capacitance : 4.5373;  max_clock_tree_path 0.89953 / 0.73256
                   min_clock_tree_path 0.0;  walk_sum_valid rising_edge 0.45907 ...
  clocked, slow:   capacitance : 0.1741;  max_clock_tree_path 2.06263 / 2.12565
                   min_clock_tree_path 1.78722 / 1.81958;  walk_sum_valid 2.28681 ...

A top balanced to the partitions' flops against the abstract would see every
path from a partition 2 ns too early and get hold buffers for it, and no
buffer can drive 4.5 pF within the kit's limits. The top's back end therefore
reads views that ``flow/shilka_evb/partition_views.tcl`` writes from the
partition's clocked database (``build/evb_group/4_cts.odb``, one corner a
session, without the port driver). They will give way to the partition's
hand-off views once it is routed.

Trees
-----

With the partition pins on the core clock, the tree builder puts them and the
clock gates on a macro tree and hangs the register tree below it, delayed by
the partitions' maximum clock tree path (rise and fall averaged) behind the
latest pin.
That left the top's flops about 0.35 ns after the partitions' flops, and its
delay buffers came in steps that split the FIFO entries' gated subtrees into
two groups 0.5 ns apart::

  core_clk own flops  3436  insertion min 3.458  max 4.097  mean 3.755  skew 0.639 ns
  core_clk domain with the partitions' flops: insertion 3.175 to 4.097, skew 0.922 ns
  [INFO RSZ-0032] Inserted 995 hold buffers.

Building the trees without that balancing and delaying the early subtrees by
hand brought the skew in, but the partition pins stayed on the macro tree with
the gates and came 1.85 ns after the port, over the 1.6 ns budget, for 1,088
delay buffers.

The stage now takes the partition pins off the core clock while the tree
builder runs, so it builds only the top's own trees (its own balancing of the
gated subtrees placed 15 delay buffers). The core clock then gets a trunk: the
port's wire up the south channel to an ``sg13g2_buf_16`` at the centre of the
four partition pins, which drives the top's tree and one ``sg13g2_buf_16``
for each pair of partition pins, 10 um into the band. Finally every subtree
whose sinks all arrive more than 0.2 ns before the latest partition's mean
flop arrival gets a chain of ``sg13g2_buf_4`` in front of its topmost cell,
where a partition counts at its pin plus the view's mean insertion. Five
rounds placed 77 buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition pins
     - Own flops
     - Own skew
     - Domain skew (estimate)
     - Setup WNS, TNS (built)
     - Setup WNS, TNS, hold WNS (repaired)
     - Hold buffers
   * - tree builder's balancing
     - 1.388 to 1.567 ns
     - 3.458 to 4.097 ns
     - 0.639 ns
     - 0.922 ns
     - -2.122, -51.209 ns
     - -0.391, -4.055, +0.068 ns
     - 995
   * - hand balancing, pins on the macro tree
     - 1.846 to 1.884 ns
     - 3.642 to 4.382 ns
     - 0.740 ns
     - 0.750 ns
     - -2.715, -164.474 ns
     - -0.116, -0.202, +0.019 ns
     - 194
   * - trunk and hand balancing
     - 0.915 to 0.922 ns
     - 2.652 to 2.836 ns
     - 0.184 ns
     - 0.332 ns
     - -1.370, -20.923 ns
     - +0.057, 0, +0.070 ns
     - 127

With the trunk, the partitions' flops arrive from 2.70 to 2.98 ns and the
top's own flops at 2.748 ns on average, so the largest insertion is about
3.0 ns against the specification's 5.1 ns. The output clock reaches its flops
at 1.100 to 1.170 ns and the register clock at 1.235 to 1.276 ns.

Setup was repaired at the slow corner and hold at the fast corner with a
0.07 ns margin. Repair leaves nets under case analysis alone, so the
``test_mode`` net, which reaches every clock gate and all four partitions,
had 35 pins at 18 to 22 ns of slew. The stage now releases its case for the
round of electrical repair, which gave it 13 buffers, and the stage's
electrical report (``reports/4_cts_electrical.rpt``) is empty. The worst
setup path left is in the output domain (``evt_data[18]``, +0.057 ns). The worst paths on the built tree before repair run from
the flow's free ``scan_en`` to the output stage, where the port's input delay
counts from the core clock's mean arrival while the 8 ns bound of the crossing
ignores the capture latency. Sign-off holds ``scan_en`` by case analysis, so
only the flow times them.

Unchecked: the figures rest on the partition's placement parasitics and
on views of its clocked but unrouted database, and the partition's floorplan
is being reworked. Clock slew was not measured on this tree.
