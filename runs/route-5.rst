Detailed route, ECO and final layout of shilka_evb
==================================================

The top of global-route-4, rebuilt after the review of its plan (rows R3-1
to R3-7 in "Design review"), was routed in detail, repaired on extracted
wires by the ECO stage and routed again from the ECO's DEF. Every stage ran
at the top's pinned thread counts (six, and ten for detailed routing).

Rebuild after the review
------------------------

The review's fixes that touch the layout were built into the floorplan: the
spine's mouth keeps its rows inside the north spine's fence (R3-3), each top
chain ends on the register nearest its scan output (R3-5), and the output
stage keeps a filler owed to a stalled port (R3-1). The mouth's check then
counted 143 nets across it (bound 151).

Clock tree
   On this placement the tree builder's latency balancing put six delay
   buffers ahead of the register tree's root, and the top's registers
   arrived up to 0.48 ns after the latest partition: core skew 0.691 ns at
   the tree and 0.799 ns at global route, against 0.7 ns. The tree stage now
   takes those delay buffers out while the registers arrive later than the
   partitions by more than a delay step, and then delays what arrives early.
   Core domain at the tree: 2.388 to 2.814 ns, skew 0.426 ns; at global
   route 0.446 ns.

Electrical repair at global route
   The first detailed route was clean (0 violations, 0 antenna violations),
   but its extraction, scaled like sign-off's, read setup -0.629 ns (TNS
   -10.749 ns) and 17 slew misses, all on single cells driving 0.19 to
   0.21 pF over 770 to 930 um in the band: the read multiplexer's last gate
   into the word stage (-0.629 ns in ``out_clk``) and a merge select gate
   into the framer's entry register (-0.563 ns). Global route had repaired
   timing only, since electrical repair there used to buffer round-about
   nets that now no longer exist. Electrical repair at global route, with
   40% margins, added 41 buffers in 35 nets, but the same gates stayed
   unbuffered and the extraction read -0.612 ns: the routed estimates at
   global route put those nets well inside the limits.

ECO
   The ECO stage repairs on the extracted wires themselves: 20 buffers in
   20 nets, 7 cells resized, 6 pin swaps and 58 hold buffers, for an
   estimated setup of +0.110 ns and hold +0.070 ns. Every wire is removed
   and the top is routed again from the ECO's DEF.

   Routed from the DEF, the router stalled at 16 minimum-area violations,
   all on the eight nets that the DEF marks ``USE SCAN`` (the four top scan
   inputs and their port buffers' nets), and then stopped::

     INSTTERM: (INST/CELL/TERM/NET) input5751 sg13g2_buf_4 X net5751
     INSTTERM: (INST/CELL/TERM/NET) reg_rdata\[11\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 SCD net5751
     [ERROR DRT-0206] checkConnectivity error.

   These are the nets on which the ECO's routing of route-4 stopped too, so
   the cause was never the pins' clearance alone. The same nets routed clean
   in the flow's own database, where they carry the same signal type. The
   ECO now writes them as plain signal nets, and the routing stage reads the
   constraints before global route, so that it finds the clock nets (it
   found none before).
