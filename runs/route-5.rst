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

   Without the signal type the router stalled on the same nets in the same
   way, so the type was not the cause, and that change was taken back. The
   ECO stage stays outside the chain to the final layout.

Long wires at global route
   So the residue was cut at its cause instead: electrical repair at global
   route now also buffers every wire longer than a given length. At 400 um
   (782 long wires, 1,048 buffers) three antenna diodes of the repair found
   no site (DPL-0036). At 600 um (313 long wires, 367 buffers) the route was
   clean, and its extraction read setup -0.163 ns (TNS -1.300 ns, 14
   endpoints, the framer's entry register), ``out_clk`` -0.038 ns, hold
   +0.052 ns, one slew miss (2.68 ns against 2.51 ns) and one fanout miss,
   and one antenna violation left after three rounds (ratio 228 against
   200 on ``u_reg_port.hold_addr_q[0]``).

Sign-off without DRC on that layout
   A run of every check but lock, DRC, coverage, mutants, faults and record,
   from a copy of the checkout, passed 20 checks (equiv, crossings, grid,
   routing, placement, gatesim 20 of 20, clocks, sdc, ir and the others)
   and failed antenna, slack, electrical (the misses above), macros, lvs and
   levels. The last three came from the layout, not the copy: the top had
   been built on a partition abstract whose pins were not those of the
   signed-off partition::

     fail lef/evb_group: 219 differences from the LEF that the layout was made with: pin core_rst_n, pin csr_addr[0], ...
     fail macro/evb_group: 218 faults at the macro's edge: the LEF pin src_data[0] has no Metal3 under it, ...

   The partition's early stages had been made again from the committed
   scripts during this work, and those scripts no longer give the signed-off
   partition: its macros come out 5 nm higher (594.900 against 594.895 um)
   and its pins are assigned in another order. The top was built again from
   its floorplan on the pins of the partition's final views.

   The IR drop of that run, by region (``make ir-regions``), shows the rail
   jumpers at work: VSS in the band 1.04 mV (0.087%), against 10.0 mV
   (0.835%) on route-3's layout.

   .. list-table::
      :header-rows: 1

      * - Net
        - Region
        - Drop (mV)
        - Drop (%)
      * - VDD
        - band
        - 0.568
        - 0.047
      * - VDD
        - north spine
        - 2.351
        - 0.196
      * - VDD
        - south spine
        - 0.629
        - 0.052
      * - VSS
        - band
        - 1.041
        - 0.087
      * - VSS
        - north spine
        - 1.378
        - 0.115
      * - VSS
        - south spine
        - 0.437
        - 0.036
      * - VSS
        - edge channels
        - 0.501
        - 0.042
