TopMetal2 straps of shilka_evb
==============================

The top's TopMetal2 straps carry chip power over the partitions and join
their TopMetal1 supply pins by vias. The kit's TM2.bR keeps 5 um between
TopMetal2 lines where one of them is wider than 5 um and they run side by
side for more than 50 um. We measured the straps on the placed database
(``build/shilka_evb/3_place.odb``) with ``flow/shilka_evb/topmetal2_spacing.tcl``,
since the grid does not change after the floorplan. ``make
check-topmetal2-shilka_evb`` runs the same script on the final database and
fails on any pair that breaks the rule::

  TopMetal2: 75 straps, 3731 via pads and short shapes
    strap width 4.000 um: 75 straps
    widest short shape 3.860 um
    spacing 21.200 um between neighbours running over 50 um: 74 pairs
  TM2.bR violations: 0

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Rule
   * - Strap width
     - 4.000 um (all 75)
     - the spacing rule applies above 5 um
   * - Widest via pad
     - 3.860 um
     - the same
   * - Gap between neighbouring straps
     - 21.200 um (VDD to VSS, 50.4 um pitch)
     - 5 um where one line is wider than 5 um
   * - Pairs breaking TM2.bR
     - 0
     -

No strap is wide enough for the rule to apply, and every gap is four times
the rule's spacing. The kit's own DRC deck was not run on a GDS, since the
top has none yet.
