Whole sign-off of shilka_evb, placed by clock domain
====================================================

The top of route-5 (commit ``b66b55a``), routed clean with 0 router
violations, filled and streamed with the signed-off partition's GDS, was
signed off whole: ``signoff run signoff/shilka_evb.toml -j 10 --record``.
The one antenna net left after five rounds of repair stood on
``signoff/pending``, and no other row for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, crossings, equiv, bench,
       grid, parasitics, corners, coverage, macros, exceptions, constrained,
       clocks, power, sdc, routing, rtl, mutants
     - pass
   * - slack
     - pass, 42 of 42 items: setup +0.006 ns at slow in ``core_clk``
       (the framer's entry register), ``out_clk`` +0.342 ns, ``reg_clk``
       +21.6 ns; hold +0.029 ns at fast; shift +20.9 ns and +0.029 ns
   * - electrical
     - pass, 19 of 19 items (route-3's layout: 86 slew and 32 load pins over)
   * - gatesim
     - pass, 20 of 20 items
   * - ir
     - pass: worst VDD 1.70 mV (0.141%, north spine), VSS 0.97 mV (0.081%,
       north spine), against the top's 0.8% (route-3's layout: VSS 0.835%)
   * - lvs
     - pass, 10 of 10 items
   * - antenna
     - open (on the pending list): one net, ``u_reg_port.hold_wdata_q[6]``,
       at ``wire11816/A`` on Metal2
   * - drc
     - pass, 3 of 3 items in 4,007 s; the partitions are black boxes here,
       checked in their own run (route-2); density is not checked
   * - levels, goals, record
     - levels and goals pass (die area 5,157,439 um² against 5,157,500);
       record wrote the figures to runs/signoff.csv

The verdict::

  SIGNOFF OPEN shilka_evb (not signed off): 29 passed; open: antenna; not applicable: frozen, rebuilt, faults, record

Figures of the run: setup +0.00628 ns, hold +0.028729 ns, cell area
450,080 um², wire length 1,579,000 um, power 127.61 mW (each partition
counted at the 26.35 mW of its own run).

IR drop by region, from this run (``make ir-regions``):

.. list-table::
   :header-rows: 1

   * - Net
     - Region
     - Drop (mV)
     - Drop (%)
   * - VDD
     - band
     - 0.494
     - 0.041
   * - VDD
     - north spine
     - 1.697
     - 0.141
   * - VDD
     - south spine
     - 0.641
     - 0.053
   * - VDD
     - edge channels
     - 0.010
     - 0.001
   * - VSS
     - band
     - 0.571
     - 0.048
   * - VSS
     - north spine
     - 0.969
     - 0.081
   * - VSS
     - south spine
     - 0.441
     - 0.037
   * - VSS
     - edge channels
     - 0.501
     - 0.042

The project's own checks on the final layouts, run beside sign-off: scan
shift through all 20 chains of the top's final netlist (pass), the
floorplan checks of both final layouts (pass; partition utilization 53.1% by
the target's definition and 66.4% with every cell but fill; 162 nets across
the spine's mouth on the routed top, against 143 at placement), TopMetal2
spacing on the top's GDS (pass) and the withdrawn macro in every final
netlist (none). Flat timing across both levels on sign-off's extraction (``make
flat-timing``) passed in every mode and corner: setup +0.006 ns and hold
+0.133 ns at slow, hold +0.029 ns at fast, core insertion 1.897 to 2.608 ns
over 15,388 sinks (skew 0.511 ns), ``out_clk`` 1.207 ns and ``reg_clk``
0.838 ns at most. The four-state simulation passed on both levels' RTL and
netlists.

The same scripts built the top a second time into its folder while this run
read the final database (a make target's dates started the chain again; it
was stopped before the final stage). Its stage figures equalled the first
build's exactly: placement +0.035 and +0.160 ns, tree +0.028 and +0.070 ns,
global route +0.004 and +0.071 ns, and one antenna net after five rounds.
