Global route of shilka_evb
==========================

The clocked top of clock-tree-2, before its ``test_mode`` repair, was routed
globally on Metal2 to TopMetal1 (``make -o build/shilka_evb/3_place.odb -o
build/shilka_evb/4_cts.odb build/shilka_evb/5_1_grt.odb``, four threads), with
the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above,
TopMetal1 included). Before routing, the stage placed 888
``sg13g2_antennanp`` diodes, one beside the driver of every partition input
and one beside every gate that a partition output drives. The 140 partition
inputs that come straight from a port (``src_valid``, ``src_data``, scan
inputs, ``test_mode``) got none. Most are source links, whose pins lie in
plain channels without rows. The top did not route, so detailed routing was
not started.

North-edge nets over the partitions
-----------------------------------

The stage's router ran 284 extra iterations in 43 minutes without clearing
the overflow and was stopped. A probe with five congestion iterations on the
same database (``global_route -allow_congestion``) gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           80550         34135           42.38%             1 /  5 / 503
  Metal3          152937         64686           42.30%             5 /  1 / 535
  Metal4          200747         62467           31.12%             0 /  6 / 262
  Metal5          252870         74919           29.63%             3 /  2 / 99
  TopMetal1        32594          1344            4.12%             1 /  2 / 25
  Total           719698        237551           33.01%            10 / 16 / 1424

Average use is low. Of the 1,074 congested cells in the report, 923 lie over
partitions 0 and 2, where the abstract obstructs every layer and the capacity
is zero, 121 in the band (most at the spine's south end) and 28 in the spine.
The nets in them are the north-edge ports and their logic: ``evt_data`` (521
cells), ``reg_rdata`` (390), ``reg_addr`` (210), ``reg_wdata`` (95),
``reg_ack``, ``evt_valid`` and ``evt_last``. Their logic sits mostly in the band: all 34
output-stage flops, the 19 FIFO read-side flops and 52 of the register port's
95 cells, while the spine holds only 207 cells (5,044 um2 of its 47,472 um2).
About 150 signals therefore climb the 59.52 um spine for 800 um. After the adjustments the
spine offers about 40 Metal2, 100 Metal4 and 13 TopMetal1 tracks upright, and
the gcells along its edges lose part of theirs to the partitions' bloated
obstructions. Also, 102 of the 118 north pins lie in the pin region's 40 um margins over the
partitions (x from 1,225.9 to 1,365.1 um), and only 16 over the spine.

Two probes on a scratch copy tested the cause and are not kept:

.. list-table::
   :header-rows: 1

   * - Probe, five congestion iterations each
     - Total overflow
   * - as placed
     - 1,424
   * - north pins moved together toward the spine (x from 1,267.1 to 1,379.4 um)
     - 1,355
   * - a region adjustment giving the spine more Metal2 and Metal4
     - 3,578, with 7.3 million resources reported on Metal3

The pins' place matters little, and the region adjustment is not usable in
this build of the router, so the routing settings are those above.

Timing at global route
----------------------

The probe's database was timed with its global-route parasitics, so the
detours over the partitions count as short straight wires and the figures
are optimistic.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
     - Core own flops
     - Partition pins
     - Domain skew (estimate)
     - Overflow
   * - clock tree, before the ``test_mode`` repair (placement parasitics)
     - -0.014 ns
     - -0.014 ns
     - +0.070 ns
     - 2.652 to 2.836 ns
     - 0.915 to 0.922 ns
     - 0.332 ns
     - not routed
   * - global route probe, no repair
     - -0.139 ns
     - -0.441 ns
     - -0.002 ns
     - 2.676 to 2.954 ns
     - 0.998 to 1.010 ns
     - 0.397 ns
     - 1,424

The worst setup paths are in the output domain (``read_gray_q[4]``,
``evt_data[18]``), and the worst hold paths are scan data inputs in the
merge. The register clock's tree spreads from 0.041 to 0.199 ns on routed
parasitics, still far inside its 50 ns period.

Open
----

The cause is the floorplan: the spine is too narrow for the north-edge
signals whose logic the placer keeps in the band, and most north pins sit
over the partitions. The next run needs one or more of these, in the top's
floorplan and pin settings:

- a spine wide enough for about 150 upright signals beside its cells, some
  90 um at the adjusted track counts;
- the output stage and register port placed in the spine near the north
  edge, as the floorplan intends, so that only the FIFO's read data and the
  register bus climb it;
- the north pin region held to the spine's own width.

Unchecked: detailed route, antenna check on routed wires, fill, GDS and the
whole sign-off run. The diodes at port-driven partition inputs are missing,
and the few of them on the band edge could take one beside the partition
pin.
