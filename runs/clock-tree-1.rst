Clock tree of evb_group
=======================

The partition's core clock reaches 2,985 flops and three SRAM clock pins, 1,430
of the flops behind 95 clock gates. The tree was built on the PAGES 64
placement (``make cts-evb_group``, four threads), with leaf clusters of at
most eight sinks for the kit's fanout limit and a root buffer every 100 um.
Every figure below is the slow corner's late rising arrival with placement
parasitics, from the stage's own report (``reports/4_cts.clock.rpt``).

Gates on a wide macro tree
--------------------------

The first tree missed the partition's 0.35 ns skew::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 98 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                   with maximum cluster diameter of 1569.0 um.
  insertion      min 2.094  max 2.605  mean 2.343 ns
  partition skew 0.512 ns

The tree builder hangs the clock gates on the macro tree together with the
SRAMs, and clustered them four at a time over up to 1,569 um, so the gates'
arrivals spread widely and the link-table rows behind them came last. The
macro tree now clusters eight sinks within 100 um, which took the skew to
0.464 ns.

Early subtrees
--------------

Grouping the sinks by their leaf driver showed where the rest came from. The
spread inside a leaf net was at most 17 ps. Two groups were early: eight flops
that the builder hung straight on level-5 branch buffers of the free tree
(1.92 to 1.95 ns), and the 64 read capture flops behind their gate (1.97 to
2.05 ns), which also arrived about 0.15 ns before the store banks and took
that much from the read path and the reset recovery into the capture flops.

The stage now delays, after the tree, every subtree whose sinks all arrive
more than 0.28 ns before the latest sink, with one ``sg13g2_buf_2`` a round
in front of its topmost cell, and a sink that hangs on a branch of later
sinks gets a buffer of its own. Five rounds placed 103 buffers. The capture
flops now come after the banks, so the SRAM clock pins lead as the read path
wants.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion min
     - Insertion max
     - Skew
     - Banks and index lead the flops' mean
     - Setup WNS
     - Hold WNS (fast)
   * - stock clustering
     - 2.094 ns
     - 2.605 ns
     - 0.512 ns
     - -0.05, -0.05, -0.07 ns
     - +0.167 ns
     - +0.070 ns
   * - macro tree in clusters of 8 within 100 um
     - 1.924 ns
     - 2.387 ns
     - 0.464 ns
     - -0.01, -0.01, -0.20 ns
     - +0.142 ns (before repair)
     - -0.818 ns (before repair)
   * - and early subtrees delayed
     - 2.109 ns
     - 2.387 ns
     - 0.279 ns
     - +0.07, +0.07, -0.12 ns
     - +0.195 ns
     - +0.059 ns

Insertion stays well inside the partition's 3.2 ns, and skew inside 0.35 ns.
Hold was repaired at the fast corner with a 0.07 ns margin (277 buffers). The
figures rest on placement parasitics. The latest sinks are link-table rows
whose gates sit at the far end of the macro tree, and were left as they are.
