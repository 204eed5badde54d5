Placement at PAGES 64
=====================

Both levels were placed again after the page count moved from 128 to 64
(``make ci-flow`` and ``make place-shilka_evb``, four threads).

Top rows removed by a rounding error
------------------------------------

The top's global placement stopped at once::

  [INFO GPL-0017] Fixed instances area:       4722948.518 um^2
  [INFO GPL-0019] Utilization:                  1641.928 %
  [ERROR GPL-0301] Utilization 1641.928 % exceeds 100%.

Only two placement rows were left. The floorplan decides whether a partition
sits in the north or the south row by comparing its lower edge with the north
row's origin, which is a sum of three widths. At the new partition height that
sum came out a hair above the instance's edge, so the north partitions were
taken for south ones, and the rows of the spine and of everything below the
north row were removed as plain channels. The comparison now allows half a
row of slack.

Results
-------

Slow-corner setup with placement parasitics and ideal clocks, so the figures
are estimates; the top rests on an early abstract of the placed partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS after repair
     - WNS placed
     - TNS placed
     - Hold placed
   * - evb_group, PAGES 128 (before)
     - 1,279.20 x 858.06
     - 52.9%
     - +0.553 ns
     - +0.473 ns
     - 0
     - -0.543 ns
   * - evb_group, PAGES 64
     - 1,250.88 x 797.58
     - 52.8%
     - +0.548 ns
     - +0.526 ns
     - 0
     - -0.592 ns
   * - shilka_evb, PAGES 64
     - 2,591.04 x 1,844.64
     - (band and spine)
     - +0.022 ns
     - -0.011 ns
     - -0.018 ns
     - +0.124 ns

Utilization is the synthesized standard-cell area, buffers and ties aside,
over the core less the macros and their halos; with buffers and ties it is
56.5%. Hold is left to the clock tree stage.

The partition's width is held by its macros (two banks and the index macro
side by side need 1,241 um with halos), so at 53% the smaller partition gets
shorter, not narrower. With the planned 220 um band the top came out at
1.40:1 against the specification's "about 1.3:1". We raised the band to
294 um, which gives 2,591.04 x 1,918.56 um (1.35:1, the plan's ratio). The
top logic spreads over more rows, and setup improved.

.. list-table::
   :header-rows: 1

   * - Band
     - Die (um)
     - Ratio
     - WNS placed
     - TNS placed
     - Hold placed
   * - 220.08 um
     - 2,591.04 x 1,844.64
     - 1.40:1
     - -0.011 ns
     - -0.018 ns
     - +0.124 ns
   * - 294.00 um
     - 2,591.04 x 1,918.56
     - 1.35:1
     - +0.168 ns
     - 0
     - +0.159 ns
