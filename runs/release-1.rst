Release 1.0: make signoff from a clean checkout
===============================================

Commit ``e2eba9d`` was cloned into an empty folder, with ``build/`` a link to
an empty folder of its own, and built and signed off in one command::

  make -j2 signoff SIGNOFF_RECORD=--record

The command rebuilt the technology set-up, synthesized both levels, built the
partition to GDS and its views, built the top on the partition's abstract to
GDS, ran both whole sign-off runs with ``--record``, and then the project's
own checks on the final layouts and netlists. Thread counts were the pinned
ones: the partition at four (detailed routing eight), the top at six
(detailed routing ten), sign-off with eight jobs. It took 1 h 44 min
(6,274 s) of wall time, and ended with "Every sign-off step passed".

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``evb_group``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record. DRC 950 s.
   * - ``shilka_evb``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record. DRC 3,559 s, the partitions as black boxes (passed in their
       own run); density not checked.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evb_group``
     - ``shilka_evb``
   * - setup, slow, ``func``
     - +0.152 ns
     - +0.000106 ns (``out_clk``: ``u_event_fifo.read_pointer_q[3]`` to
       ``u_out_stage.word_data[16]``); ``core_clk`` +0.306 ns, ``reg_clk``
       +21.9 ns
   * - hold, fast
     - +0.028 ns
     - +0.056 ns
   * - clock insertion (sign-off's mean), skew
     - 1.640 ns, 0.246 ns, slew 29 ps
     - 2.227 ns (``core_clk``), skew 0.412 ns
   * - static IR drop
     - 0.035%
     - VDD 0.179% (2.14 mV at ``clkbuf_5_21__f_out_clk``), VSS 0.117%
   * - power, typical, workload activity
     - 25.93 mW
     - 126.8 mW, each partition counted at 25.93 mW
   * - cells
     - 15,210 logic, 19,820 placed
     - 12,247 logic and 21,445 placed at the top, 73,087 logic over both
       levels
   * - die area
     - 988,220 um² (goal at most 988,300)
     - 5,157,439 um² (goal at most 5,157,500)
   * - wire length
     - 1,051,000 um
     - 1,597,100 um
   * - coverage, lines and branches
     - 99.39%, 99.66%
     - 99.50%, 99.44%
   * - mutants, all and control
     - 90.0%, 100%
     - 86.7%, 95%

Both levels' figures are in runs/signoff.csv, written by ``--record``.

Stage figures of the top (slow setup WNS and fast hold WNS in ns, as the
flow reports them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement
     - -0.014
     - +0.168
   * - clock trees, after repair
     - +0.022
     - +0.070
   * - global route, after repair
     - +0.208
     - +0.070
   * - final, extracted
     - 0.000
     - +0.056

The top's detailed routing ended with no router violation and no antenna
violation after five rounds of diode repair. Diodes that landed in an
exclusive region were placed by the nearest gate of their nets (3 after the
first round and 2 after a later one moved to their band gates, the others
joined the north spine beside its own gates). The partition's final
stage read +0.355 ns and +0.047 ns.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make check-scan-shift SCAN_STAGE=6_final``)
     - pass: 4 chains of the partition (744 to 747 registers) and all 20 of
       the top (1,718, 1,718, 134 and 95 of its own)
   * - four-state simulation (``make check-xprop``)
     - pass on both levels' RTL and synthesized netlists
   * - flat timing (``make flat-timing``)
     - pass in both modes at slow and fast: setup 0.000 ns (the same
       ``out_clk`` endpoint) and hold +0.180 ns at slow, hold +0.027 ns at
       fast; ``core_clk`` late arrivals 2.079 to 2.561 ns over 15,388 sinks,
       skew 0.482 ns; ``out_clk`` 1.297 ns and ``reg_clk`` 0.898 ns at most
   * - floorplan (``make check-floorplan FLOOR_STAGE=6_final``)
     - pass: no cell but the north spine's in the spine's mouth; partition utilization 53.1% by the target's definition and
       66.1% with every cell but fill (7.6 points of clock tree), channels
       14.70 to 29.76 um, the partitions' orientations, pins by edge, chains
       and their end rule; 163 nets cross the mouth on the routed layout
   * - TopMetal2 spacing on the top's GDS
     - pass
   * - IR drop by region (``make ir-regions``)
     - pass; table below
   * - withdrawn macro in the final netlists
     - none, in the flow's and sign-off's netlists of both levels

IR drop by region of the top:

.. list-table::
   :header-rows: 1

   * - Net
     - Region
     - Drop (mV)
     - Drop (%)
   * - VDD
     - band
     - 0.606
     - 0.050
   * - VDD
     - north spine
     - 2.144
     - 0.179
   * - VDD
     - south spine
     - 0.627
     - 0.052
   * - VDD
     - edge channels
     - 0.010
     - 0.001
   * - VDD
     - partition pins
     - 0.183
     - 0.015
   * - VSS
     - band
     - 1.030
     - 0.086
   * - VSS
     - north spine
     - 1.400
     - 0.117
   * - VSS
     - south spine
     - 0.435
     - 0.036
   * - VSS
     - edge channels
     - 0.506
     - 0.042
   * - VSS
     - partition pins
     - 0.167
     - 0.014

The maps shilka_evb-ir-VDD.png and shilka_evb-ir-VSS.png in this folder
were drawn by ``make ir-maps`` (scripts/ir_map.py) from this run's voltage
tables: the worst drop in each 8 um bin, white to red up to the net's worst,
with the partitions grey. Excerpts of the worst setup and hold paths of the
top are in excerpts/shilka_evb-release-paths.txt. The layout pictures
evb_group.png and shilka_evb.png are this run's final layouts.

Hand-off views
--------------

``make handoff`` then ran in the same checkout on the release layouts:
it wrote every view of both levels and passed all 55 read-back checks in
127 s, the pin order of both levels matching the committed lists line for
line. Its manifest names commit ``e2eba9d`` with two tracked files changed,
runs/signoff.csv from ``--record`` and the top's layout picture.

The mouth's diodes
------------------

In the clean run of ``457f3ff`` the router's antenna repair left four
diodes (``ANTENNA_6``, ``ANTENNA_17``, ``ANTENNA_22``, ``ANTENNA_36``) in
the mouth's first rows, inside the north spine's region, for band gates just
below it, and the floorplan check failed on them. Since ``e2eba9d`` the flow
places a diode that lands in an exclusive region by the gate of its net
nearest to it, which is the gate that the repair placed it for: the diode
joins the region's group when that gate is the group's, and otherwise it
moves to that gate, outside the region, and is legalized alone with every
other cell held, its net routed again. In this run no cell but the spine's
stands in the mouth.

The partition
-------------

The committed scripts built a partition that differs from the one signed off
in route-2: its macros lie 5 nm higher and its pins come in another order,
because the outline was written into the settings, rounded, after that
layout had been built from the computed outline. This run signs that
partition off again (setup +0.152 ns against route-2's +0.369 ns) and builds
the top on its pins, which the pin order files give.

Earlier attempts from a clean checkout
--------------------------------------

- Commit ``e9c1ec2``: the partition passed sign-off. At the top's global
  route the legalizer failed to seat one of four repair buffers that had
  joined the north spine's group from below the mouth, dropped the whole
  group and packed it against the region's ends: 3,256 cells moved, 142,000
  um in all, 350 um at most. The incremental global route then ran for over
  40 minutes and the run was stopped. Fixed in ``fc37ebe``: members outside
  their region move into it before each legalization (16,700 um in all,
  73 um at most, on the same state).
- Commit ``fc37ebe``: complete in 1 h 42 min. Both levels built as in the
  run of ``457f3ff`` below, with its figures, but the top's sign-off failed
  antenna on the pending row of route-5's antenna net, which this layout no
  longer has (SIGNOFF FAIL, 29 passed). Commit ``457f3ff`` removed the row.
- Commit ``457f3ff``: complete in 1 h 42 min (6,157 s), SIGNOFF PASS at both
  levels (the top 30 passed, setup +0.000284 ns, hold +0.056 ns, DRC
  3,536 s), every own check passing but the floorplan check, which found
  the four diodes in the mouth above. ``make handoff`` on its layouts first
  failed on the pin order, whose committed lists were the earlier top's;
  the lists were written again from those layouts (commit ``c637da6``), and
  it then passed all 55 read-back checks.
