Antennas on the final GDS: release 1.5's layouts and the partition's diodes
===========================================================================

Sign-off's antenna check runs check_antennas on the routed database, where
the partition's abstract carries no gate area and an SRAM's view leaves out
its own wire. The kit's antenna deck counts a diode or a driver anywhere on
a net as protecting all of it. Neither sees a gate that a lower layer joins
to a long wire before the layer that joins its driver or diode. ``make
check-antenna-gds`` runs the kit's deck on each level's final GDS in a copy
that counts a diode or driver only from the layer that joins it
(``scripts/antenna_gds.mk``), and ``scripts/check_antenna_gds.py`` reads its
report: a cumulated metal ratio up to 220 against the limit of 200 stands
and is listed, anything more fails.

Release 1.5's layouts
---------------------

Both levels of commit ``67ed487`` (release 1.5's layouts; the commit after
it changed documents only) were rebuilt from a clean checkout to the final
GDS, and the deck of the check was run on each at six threads (the top) and
three (the partition), side by side: the top took 21 min, the partition 8
min. Excerpt: ``runs/excerpts/antenna-gds-1.5.txt``.

- The partition passes: one net stands at 200 on Metal4.
- The top fails on 24 nets, from 656 down to 325 on Metal4 against 200,
  and 2 more stand at 211 and 200. Each is a register input of a partition,
  ``csr_wdata``, ``csr_addr`` or ``csr_write``, whose only gate inside is a
  delay cell that hold repair put at the pin (``scripts/antenna_gates.tcl``,
  excerpt ``runs/excerpts/antenna-gds-1.5-gates.txt``): the seven worst,
  544 to 656, in partitions 1 and 3, the other 17, 325 to 382, in
  partitions 0 and 2.
- The kit's own deck was not run on these layouts. On the check's own test
  case it passes an inverter whose diode joins only on Metal5, which the
  strict copy fails.

First build with the partition's diodes
---------------------------------------

A diode stage between the partition's clock tree and global route put an
``sg13g2_antennanp`` beside each partition input's pin, beside each gate
that an input drives and beside each SRAM input that logic drives (197;
the 527 SRAM inputs held by tie cells have a tie cell each beside the pin),
370 diodes, legalized with every other cell held. The partition's stages up
to its clock tree and the top's layout were those of the build above, since
their inputs are unchanged; the partition was built from the diode stage to
its GDS and views and the top's GDS streamed again with it. Excerpt:
``runs/excerpts/antenna-gds-dev-1.txt``.

- The legalizer seated the pins' diodes 29.9 um from their points at the
  median and 72.1 um at most, the gates' 14.5 and 43.8 um: the rows at the
  south pins are full.
- The partition passes, none standing; ``signoff run`` of the partition
  gives SIGNOFF PASS (30 checks), with setup +0.523 ns, hold +0.059 ns and
  utilization 54.45%.
- The top fails on one net, 352 on Metal4: ``csr_addr[2]`` of partition 0.
  Hold repair at global route put ``hold8285``, a delay cell, between its
  pin and the port buffer that the stage had protected, and the net's two
  diodes lay 30 and 42 um from the pin, joined above Metal4.

So the diodes are now seated at their points: the stage puts each input's
and each gate's diode into the row of its point or one of the two nearest
on each side, at the point itself, and shifts the row's cells along by its
width up to the next gap, choosing the row and side that move them least
(``seat_diode``, ``flow/common/antennas.tcl``); global route seats one
beside each gate that its repair puts on an input. The release run of
commit ``80bfdc2`` (record release-12) builds and checks that.
