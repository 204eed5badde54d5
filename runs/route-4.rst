ECO on the routed top shilka_evb
================================

The top's whole sign-off on the layout of route-3 (runs/signoff-top-1.rst)
left three checks open: slew and load on 86 and 32 pins, setup in
``out_clk`` (-0.771 ns), and IR drop on VSS (0.835% against the top's 0.8%).
This record gives their causes as read from the layout and the reports, the
ideas that were judged at global route and dropped, and the ECO stage
(``5_3_eco``) that now follows detailed routing.

Causes
------

IR drop on VSS
   All 215 cells over 9.6 mV sit on one rail: the upper rail of the band's
   top row (1,134.00 to 1,137.78 um) under partitions 0 and 2. That row ends
   2.94 um below the partitions, and the grid's TopMetal1 straps stop at
   1,134.58 um, so the rail has no via to them between the edge channel and
   the spine (read from the final database). Its cells fed 10.0 mV through
   the rail's Metal1 from its ends. VDD's worst was 0.66 mV.

Setup, and the flow's optimism
   Sign-off extracts once at nominal RC and scales the capacitance by corner:
   its slow SPEF says ``*C_UNIT 1.12 PF`` and its fast one ``0.88``. The
   flow's final report read the nominal SPEF at every corner and gave the
   event output's worst path -0.180 ns, where sign-off gave -0.771 ns. A
   session of sta on the flow's SPEF with the slow library alone gave
   -0.1796 ns, so the difference is the scaling and nothing else. With the
   scaled copies, the ECO's first report read -0.771 ns (TNS -4.239), 86
   slew and 32 load violations: the same figures as sign-off. The final
   stage now scales its extraction the same way; run again on route-3's
   routed database, it reports setup -0.771 ns, TNS -4.239 ns and hold
   +0.042 ns.

Slew and load
   301 nets without a port of their own have wires in the edge channels or
   the north margin, most of them 3.5 to 4 mm long: the register port's
   write data to the partitions and its read results, and the buffers of
   those nets. The spine above the band holds 1,275 cells (the register port
   and about 200 event FIFO flops among them), and at the band's edge
   (y = 1,200 um) 216 wires cross it upright (Metal2 74, Metal4 133,
   TopMetal1 9), against about 300 tracks after the routing adjustments.
   The global router found the spine's mouth full and sent these nets round
   partition 0 or 2, where repair at the tree's stage, on placement
   estimates, had not seen them.

Ideas judged at global route
----------------------------

Each row is a global route of the top on its own placement; figures are
slow-corner setup in ns on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - less reserve on the spine's upright layers by a region adjustment
       (Metal2 0.2, Metal4 and TopMetal1 0.05)
     - the region adjustment comes on top of the layer's, so the spine lost
       capacity (Metal2 171,141 against 174,364 resources); overflow 2 at the
       spine's mouth, global route failed (GRT-0116); dropped
   * - electrical repair at global route, with 15% margins
     - wire length 2,129,652 um; repair's buffers on the round-about nets
       landed over the partitions and were legalized up to 1,056 um away;
       setup -4.272 before repair and -0.725 after; dropped
   * - Metal4 and TopMetal1 adjustments 0.05 instead of 0.15, with that
       repair
     - wire length 1,999,022 um, setup -1.927 before repair and -3.857
       after, for the same reason; dropped
   * - a full rebuild with the band's top row removed at the floorplan,
       Metal4 and TopMetal1 at 0.05, and timing repair only
     - hold repair stopped twice on buffers in the edge channels (DPL-0036);
       once past that, setup read -7.185 ns, on register port nets round the
       partitions again (``access_addr[6]`` driving 744 fF); dropped

ECO stage
---------

``flow/shilka_evb/eco.tcl`` runs on the routed database of route-3
(``5_2_route.odb``) at six threads, and ``eco_route.tcl`` after it at ten,
the top's pinned counts:

1. extract, and read the extraction at each corner with sign-off's
   capacitance scaling;
2. take the band's top row out of use under partitions 0 and 2 (5,212
   sites), and legalize its cells into the rows below;
3. electrical repair with 10% margins, setup repair with a 0.1 ns margin and
   hold repair with the flow's hold margin, on the extracted wires, then
   legalization;
4. remove every wire and write the layout as DEF;
5. in a new database read from that DEF, route the top globally and in
   detail, with antenna repair, then extract again and report
   (``eco_route.tcl``).

The router can't take a routed layout back in here. On the first try it
stopped on the jogs that it had written at the partitions' and ports'
off-track pins (DRT-1010, a non-orthogonal wire, on 24 nets); with those
nets' wires removed too, its first pass read 209,164 violations among the
wires it kept (shorts on Metal3, minimum area on Metal2). So every wire is
removed. The ECO stage writes its layout as DEF, and the routing stage
reads it into a database of its own and routes it globally and in detail.
The stage is not yet part of the chain to the final layout, since its
routing leaves violations (below).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of route-3's layout, capacitance scaled by corner
     - setup -0.771 ns (TNS -4.239), hold +0.042 ns, 86 slew and 32 load
       violations: sign-off's figures
   * - band's top row out of use
     - 5,212 sites under partitions 0 and 2; legalization moved its cells by
       up to 105 um (24,121 um in all)
   * - electrical repair
     - 39 slew and 33 load violations found on the extracted wires; 27
       buffers in 50 nets, 18 cells resized
   * - setup repair
     - -0.771 to +0.088 ns (17 cells resized, 6 pin swaps)
   * - hold repair
     - 44 buffers, +0.070 ns; the source links' new buffers joined the edge
       channels' fence
   * - global and detailed route again, in the ECO's database with its
       wires removed
     - global route with no overflow, 2,132,978 um (route-3: 2,107,130 um);
       detailed routing stopped with a segmentation fault in its third or
       fourth pass (after 9,367 and 1,981 violations in the first two), at
       six, eight, ten and twelve threads. gdb shows
       ``FlexDRConnectivityChecker::check`` calling ``drt::operator<<(ostream,
       frBlockObject)``, which recursed 261,000 frames deep into a stack
       overflow while printing the object of a connectivity error. Two
       routing calls in one session (two passes, then the rest) stopped the
       same way in the second call; so did runs without the row change,
       without the hold repair, and with no ECO change at all, so the
       database, not the ECO, sets it off
   * - the same, in a database read from the ECO's DEF (``eco_route.tcl``)
     - global route with no overflow, 2,104,200 um; detailed routing went
       without a fault through 10,463, 2,229, 1,718, 87 and 41 violations,
       stalled at 36 from the eighth pass on (Metal2 spacing between the
       clock nets ``reg_clk`` and ``out_clk``, with their wider rule, and
       the scan ports beside them on the south edge; minimum area on Metal2
       to Metal4 and one Metal5 short on scan-input nets), and then stopped
       with an error from its connectivity check naming six nets with a pin
       never reached: the port nets of ``scan_in[16]``, ``scan_in[18]`` and
       ``scan_in[19]``, and the nets from their input buffers at the south
       edge to the first flops of the top's chains, 1.1 to 1.4 mm away in
       the band and the spine (``net8265``, ``net8267``, ``net8268``). In
       the other database the segmentation fault came while this same check
       printed its error, so it likely broke on such nets too (not shown)
   * - the same, with the wider rule taken off the clock ports' own nets
     - 35 violations after eleven passes; stopped there for time
   * - the same, and every net from the south spine to the band without a
       waypoint split again at the spine's mouth (68 nets)
     - 33 violations from the ninth pass on, all on the nets of
       ``scan_in[16]`` to ``scan_in[19]`` and of their input buffers at the
       south edge; stopped there for time
