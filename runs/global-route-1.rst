Global route of evb_group
=========================

The clocked partition was routed globally on Metal2 to Metal5
(``make -f flow/flow.mk build/evb_group/5_1_grt.odb``, four threads), with
the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above and the
tracks of the floorplan (0.48 um across, 0.42 um along). It did not route, so
detailed routing was not started.

Nets across the banks
---------------------

After 50 extra iterations the router stopped with overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           48010         29404           61.25%             1 /  2 / 322
  Metal3           94025         60050           63.87%             2 /  1 / 491
  Metal4          118640         32487           27.38%             1 /  2 / 721
  Metal5          156841         35055           22.35%             2 /  0 / 75
  Total           417516        156996           37.60%             6 /  5 / 1609
  [ERROR GRT-0116] Global routing finished with congestion.

Average use is low. Of the 1,581 congested cells in the report, 1,530 have a
capacity of zero: they lie over bank 1 (vertical) and bank 0 (horizontal). The
nets in them join cells in the channel between the banks (y about 572 to
588 um) to cells just south of bank 1 (y about 346 um), for example
``_06831_`` from (435, 577) to (421, 350) and (345, 346). No signal layer
crosses a bank upright, and the channel opens only at its east end, because
both banks sit on the core's west edge. The placer sees no cost in such a net,
so it left 872 cells in the channel, and 134 nets have pins both there and
south of bank 1. Only 24 of those nets touch a cell that is wired to a bank
pin; the rest is logic that the placer parked in the channel.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change, each on the run before it reverted unless said
     - Result
   * - partial placement blockage over the channel at 40% density
     - no cell left in the channel, and legalizing after the tree failed
       (``DPL-0036`` on three clock buffers next to the bank clock pins)
   * - the same at 70%
     - five cells left in the channel, the same ``DPL-0036``
   * - a routing margin of 40.32 um without rows west of the banks, so that
       the channel opens at both ends
     - 116 nets still cross, total overflow 1,770, again almost all over the
       banks; setup WNS after the tree -0.735 ns from one cell that legalizing
       moved 175 um

Neither the blockage nor the margin is kept, so the floorplan is the one of
the placement record. With the router's other engine (``global_route
-use_cugr``) on the margin's database, the overflow fell to 319 but did not
vanish.

Open
----

The cause is the floorplan, not the router's settings: every net between the
channel and the logic must go round a bank, and the channel's east end alone
cannot carry them. The next run needs both of these together:

- an opening at the channel's west end, as the specification's data flow
  expects for the append data (the banks move east of the core edge, which
  the floorplan check's rule for bank 0 at the core's north-west corner must
  then allow);
- a fence over the channel that holds only the cells wired to the banks' pins
  (bank multiplexers, capture and address registers, ties), with the tie
  cells split before it is made, so that other logic stays south of bank 1.

Unchecked: detailed route, antennas, fill, GDS, the hand-off views on a
routed database and the whole sign-off run.
