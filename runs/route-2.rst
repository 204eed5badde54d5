Sign-off of evb_group
=====================

The partition was built again from the floorplan with port buffers (one
``sg13g2_buf_4`` beside each port that switches, 81 inputs and the outputs)
and the register-width allowances of route-1, on commit ``6703fa3``'s flow
(``make build/evb_group/6_final.gds build/evb_group/views/evb_group.lef``,
four threads, eight for detailed routing). The whole sign-off then ran on
the final layout (``signoff run signoff/evb_group.toml -j 8 --record``) and
its figures are in runs/signoff.csv::

  SIGNOFF PASS evb_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (fast)
     - Overflow or DRC
   * - placement
     - +0.095 ns
     - -0.410 ns (repaired after the tree)
     - not routed
   * - clock tree, repaired
     - +0.021 ns
     - +0.072 ns
     - not routed
   * - global route, repaired
     - +0.159 ns
     - +0.070 ns
     - 0 overflow
   * - detailed route and fill, nominal RC
     - +0.505 ns
     - +0.057 ns
     - 0 router violations after 8 passes
   * - sign-off, slow (func) and fast (shift)
     - +0.369 ns
     - +0.046 ns
     - 0 DRC, LVS clean

The tree reaches 2,985 flops and three SRAM clock pins. The flow's report
gives 1.81 to 2.08 ns at the slow corner with placement parasitics (skew
0.271 ns, budget 3.2 ns and 0.35 ns), and sign-off gives a mean insertion of
1.673 ns and a skew of 0.262 ns on extracted parasitics, with 30.7 ps of
clock slew. The SRAM clock pins arrive with the flops' mean (0.009 to
0.049 ns after it), so they do not lead.

Other figures of the run: IR drop 0.049% on ideal supplies over the
partition's TopMetal1 pins (its share is 1.2%), 26.4 mW on the workload, and
19,799 placed cells of which 15,210 are logic. Sign-off's utilisation figure
(77.7%) counts every placed cell, repair and tree buffers included; the 53%
of the specification is the logic area over the core less the macros and
their halos, which the floorplan check reads as 53.1% on the final layout
(52.9% at the floorplan). DRC took 797 s, the
longest check.

Own checks on the final layout: the scan shift through all four chains of
``6_final.v`` passes, and the floorplan check passes on ``6_final.odb``,
including the signal layers of every routed wire (at or below Metal5). The
layer check was seen to fail when held to Metal4.

Not judged here: the partition's timing inside the top, which the flat
timing of both levels covers.
