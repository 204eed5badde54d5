Global route of shilka_evb
==========================

The top was taken from the floorplan to global route again after the fixes
of row L-2 in "Design review", on the routed partition's clocked views and
with four to six threads a run. Each line of the table is one run on the one
before it; the figures are slow-corner setup and fast-corner hold in ns.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - spine 89.76 um, partitions 1 and 3 under 0 and 2, band 336 um
       (die 2,621.28 x 1,945.44 um), placement density 0.70
     - clock tree setup -1.042: legalizing after the tree and its repair
       moved the merge's adder cells by up to 240 um (total 173,000 um), so a
       2.9 ns path read 9.4 ns
   * - placement density 0.55
     - clock tree setup +0.050, hold +0.070
   * - port buffers on every top port; the source links' buffers in the edge
       channels, whose rows stay under a placement blockage
     - legalizing rejected the 160 buffers under the blockage; an exclusive
       region over empty rows stopped global placement (GPL-0304), so the
       blockage stands until the buffers exist and the region then takes its
       place
   * - a Metal2 pair inside each edge channel's rows
     - no buffer fitted between the straps (DPL-0017); the straps now run
       along the channel's edges
   * - first global route
     - overflow 863, at the spine's mouth beside the partitions' inner
       corners and at the north pins over partition 0, while TopMetal1 carried
       2.8% of its capacity
   * - TopMetal1 left open in the partition's abstract
     - no change (overflow 626 in a five-iteration probe against 930): the
       global router keeps TopMetal1 over the macro closed whatever its
       abstract; reverted
   * - north pins held to the spine's width, Metal2 and Metal3 adjustments
       0.4 and 0.35 instead of 0.65 and 0.5
     - overflow 0 after 19 extra iterations; setup -0.627, hold -0.026 on
       global-route parasitics before repair
   * - repair in the routing session
     - stopped with EST-0104 (inconsistent parasitics state) after the
       partition diodes were made in the same session; the diodes now come
       from a stage of their own (``4_1_diodes``)
   * - electrical repair at global route
     - 11 wire buffers could not be placed (DPL-0036). Their nets ran from
       the south-edge ports over partition 1 or 3 on the straight line, or
       round partition 0 or 2 through the edge channel and the north margin
       (13 bits of the register read data, 2 reset flags). 76 nets leaving
       the south spine are now split at its mouth, and electrical repair
       stays with the tree's stage
   * - plain channels and margins closed to the round-about nets
     - overflow 1,438 in the spine; reverted
   * - timing repair only at global route
     - 199 hold buffers, 101 of them on the source links in the edge
       channels, after which incremental global route stopped with
       GRT-0232 at the partitions' west and east edges
   * - edge channels 29.76 um (die 2,651.04 x 1,945.44 um)
     - clock tree setup +0.028, hold +0.070; global route with no overflow,
       setup -9.468 on routed parasitics before repair (three nets from the
       spine to the band's west end routed round partition 0, up to 0.63 pF),
       +0.020 and hold +0.070 after it, 34 hold buffers added to the edge
       channels, 0 antenna violations (one diode)

The last global route (``make build/shilka_evb/5_1_grt.odb``, six threads)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          174364         57016           32.70%             0 /  0 /  0
  Metal3          251279         87068           34.65%             0 /  0 /  0
  Metal4          241033         37717           15.65%             0 /  0 /  0
  Metal5          313196         52454           16.75%             0 /  0 /  0
  TopMetal1        39921           574            1.44%             0 /  0 /  0
  Total          1019793        234829           23.03%             0 /  0 /  0

Some nets from the spine to the band's ends still route round a partition
through the plain channels, which repair only sizes for, so their slew and
load are judged at sign-off. The hold buffers on the source links come from the
offset between the top's mean clock arrival, against which the port
budgets count, and the later arrival at the partitions' input registers
(about 0.3 ns). Budgeting that offset into the partition's source-pin
minimum input delay would let the partition carry the delay inside, where
rows are plentiful.
