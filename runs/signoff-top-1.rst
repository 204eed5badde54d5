First whole sign-off of shilka_evb
==================================

The top of route-3, detailed-routed (0 router violations after 14 minutes at
ten threads, 0 antenna violations), filled and streamed with the routed
partition's GDS, was signed off whole (``signoff run signoff/shilka_evb.toml
-j 10 --record``) on commit ``fee5d52`` with the edge channels at 29.76 um.
Its final report on nominal RC gave setup -0.180 ns and hold +0.048 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, equiv, placement, grid,
       coverage, parasitics, corners, macros, power, routing, clocks,
       constrained, exceptions, sdc, rtl, lvs, mutants, antenna
     - pass
   * - crossings
     - fail: the final netlist names the FIFO write pointer by the
       synchronizer's input net (``u_event_fifo.u_write_gray_sync.d``) and
       the FIFO entries by their output nets (``u_event_fifo.entry``); the
       configuration now uses those names, and a second run passed 6 of 6
   * - electrical
     - fail: 86 pins over the slew limit at slow (worst 5.50 ns against
       2.51 ns) and 32 over the load limit (worst 822.5 fF against 300 fF,
       ``u_reg_port.result_q[29]``), on nets from the band to the north edge
       that run round partition 0 or 2 through the plain channels
   * - slack
     - fail: setup -0.771 ns at slow in ``out_clk``, event FIFO read pointer
       through the read multiplexer into ``evt_data[12]``, 23 endpoints;
       output setup -0.080 ns on ``evt_data[17]``
   * - gatesim
     - fail: run ``frames`` with seed 2 (runs/frames-1.rst)
   * - ir
     - fail: VSS 0.835% against the top's 0.8% share, 10 mV at a clock buffer
       in the band's north-west part; VDD within it
   * - drc
     - pass, 3 of 3 items in 4,258 s; the partitions are black boxes here,
       checked in their own run (route-2); density is not checked

The run's verdict was ``SIGNOFF FAIL shilka_evb (not signed off): 24 passed;
failed: gatesim, crossings, ir, slack, electrical``, and its figures are in
runs/signoff.csv.

A second run on a clean copy with these misses in ``signoff/pending`` and the
corrected crossing names gave crossings 6 of 6 and OPEN for electrical,
slack and gatesim; it was stopped during DRC, and it ran outside the project
folder, so its lock check had nothing to compare.

A third run from the project folder on commit ``b935814`` (corrected
crossing names, corrected per-link rate cases, the misses above in
``signoff/pending``) gave crossings 6 of 6, gatesim 20 of 20, LVS 10 of 10,
and OPEN for electrical, slack and ir. Every other check passed. Its DRC,
on the same GDS as the first run's, was still running when this record was
written, so this run has no verdict yet.

A fourth run from the project folder on commit ``d4f31fb``, the same layout
and GDS (``signoff run signoff/shilka_evb.toml -j 6``), ran to its verdict:
``SIGNOFF OPEN shilka_evb (not signed off): 27 passed; open: ir, slack,
electrical``, with DRC 3 of 3 in 5,246 s, LVS 10 of 10, gatesim 20 of 20,
crossings 6 of 6, and the record check 22 of 22 against runs/signoff.csv
(setup -0.771 ns, hold +0.075 ns, 125.96 mW). The three open checks are the
misses in ``signoff/pending``.

Flat timing (``make flat-timing`` on both levels' sign-off netlists and
parasitics, every partition copy, one sta session a mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - -0.771 ns (TNS -4.241)
     - +0.241 ns
   * - func, fast
     - +2.606 ns
     - +0.045 ns
   * - shift, slow
     - +18.833 ns
     - +0.241 ns
   * - shift, fast
     - +25.148 ns
     - +0.045 ns

Clock arrivals at slow in func, flat: ``core_clk`` 1.863 to 2.446 ns over
15,388 flop and SRAM clock pins (skew 0.387 ns), ``out_clk`` 0.930 to
1.073 ns over 65, ``reg_clk`` 0.790 to 0.893 ns over 95. The SDC sets no
clock-path slew limit, so clock-pin slew had nothing to judge there.

Own checks on the final layout: scan shift through all 20 chains of
``6_final.v`` passes, the floorplan check passes on ``6_final.odb`` (plain
channels 14.70 to 29.76 um, 196 buffers and nothing else in the edge
channels), TopMetal2 spacing on the GDS passes (no line wider than 5 um),
the withdrawn-macro check passes on the four final netlists, and the
four-state check passes on the RTL and the synthesized netlists.
