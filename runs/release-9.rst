Release 1.4: one source, both levels rebuilt from RTL, in one clean run
=======================================================================

One ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit ``b361608``, from
a clean checkout with an empty build folder, at the pinned thread counts
(partition 4 and 8, top 6 and 10), then ``signoff run --release`` on
``evb_group`` and ``shilka_evb``, each with its own ``--out``, after the make
had written its record, the layout pictures, release 1.4's hand-off and the
correlation on its layouts. The first release run, of commit ``c2e26ab``,
and the trials that gave ``b361608`` are in record release-8.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``::

  make -j2 signoff SIGNOFF_RECORD=--record
  signoff run signoff/evb_group.toml -j 6 --release --out build/signoff-release/evb_group
  signoff run signoff/shilka_evb.toml -j 8 --release --out build/signoff-release/shilka_evb
  make pictures
  make handoff
  make -j3 correlation

Results
-------

The make ran from 15:41 to 18:02 (8,437 s, 2 h 21 min) and ended with
"Every sign-off step passed". Its record wrote runs/signoff.csv as
committed. The partition's final netlist and DEF are equal byte for byte to
those of record release-8, whose partition flow was the same.

Sign-off in the make:

- ``SIGNOFF PASS evb_group: 29 passed`` (not applicable: frozen, rebuilt,
  levels, faults, record), with the goals 8 of 8: ``clock_power_mw`` 4.759
  (at most 5.0), ``power_mw`` 20.910 (at most 21.5), ``clock_latency_ns``
  1.709 (at most 3.2), ``clock_skew_ns`` 0.294 (at most 0.35), walk latency
  5, append and walk rates 2, and the die area; its DRC check took 1,129 s;
- ``SIGNOFF PASS shilka_evb: 30 passed`` (not applicable: frozen, rebuilt,
  faults, record), with ``levels`` 1 of 1 on the partition's report and the
  goals 3 of 3: ``clock_power_mw`` 4.762 (at most 4.9), ``power_mw`` 100.92
  (at most 104.0) and the die area; its DRC check took 5,420 s.

Own checks on the final layouts, all passing:

- floorplan and scan (``make check-floorplan FLOOR_STAGE=6_final``):
  partition utilization 54.2% with buffers and ties aside (within 1.5 points
  of 53%), plain channels 14.70 to 29.76 um, the edge channels holding only
  buffers (160), no cell but the north spine's in the spine's mouth (and 531
  fill), 141 nets across the mouth on the routed layout (bound 151 before
  routing), partition chains 748, 748, 748 and 746, top chains 1,719, 1,718,
  170 and 95, each in one clock domain;
- scan shift through all 20 chains of the final netlists, and the
  four-state simulations of RTL and synthesized netlists of both levels;
- the withdrawn macro in none of 4 netlists, the memory map (6 fragments in
  4,531 cycles, every store and index word as mapped), the pin order of both
  levels as released, TopMetal2 spacing (no line wider than 5 um), the IR
  regions, the event counter's proof;
- flat timing (``make flat-timing``), and the clock power script on both
  levels.

Slack by clock, in ns (``runs/excerpts/evb_group-slacks-1.4.txt``,
``shilka_evb-slacks-1.4.txt``, ``flat-slacks-1.4.txt``), with release 1.3's
in brackets:

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Setup, slow
     - Hold, fast
     - Flat setup
     - Flat hold
   * - ``core_clk``
     - partition
     - +0.454 (+0.554)
     - +0.072 (+0.062)
     - +0.454 (+0.554)
     - +0.070 (+0.062)
   * - recovery
     - partition
     - +1.611 (+1.343)
     - 
     - +4.103
     - 
   * - ``core_clk``
     - top
     - +0.673 (+0.631)
     - +0.070 (+0.070)
     - 
     - 
   * - ``out_clk``
     - top
     - +1.996 (+2.085)
     - +0.136 (+0.129)
     - +1.996 (+2.085)
     - +0.136 (+0.129)
   * - ``reg_clk``
     - top
     - +22.052 (+21.897)
     - +0.161 (+0.159)
     - +22.052 (+21.897)
     - +0.161 (+0.159)

The flat ``core_clk`` setup path is the partition's (``u_arb.append_data[41]`` of ``u_group0``), and the flat hold path the top's merge (``u_merge.gen_part[1].entry[46]``). No clock's
slack falls more than 0.1 ns below release 1.3's; the partition's
``core_clk`` setup is 0.0998 ns below, the top's ``out_clk`` 0.089 ns.

Clocks flat over both levels (``build/flat_timing/summary.txt``): ``core_clk``
1.884 to 2.539 ns over 15,409 sinks, skew 0.457 ns (release 1.3: 1.766 to
2.577 ns, 0.625 ns); ``out_clk`` 1.020 to 1.250 ns; ``reg_clk`` 0.736 to 0.828
ns; no clock slew over the limit in any mode or corner.

Clock networks (``runs/excerpts/evb_group-clock-power-1.4.txt`` and
``shilka_evb-clock-power-1.4.txt``): the partition's 4.759 mW over 1,048
cells (290 root and trunk buffers, 615 leaves, 48 delay cells, 95 gates;
release 1.3: 4.789 mW, 1,069 cells); the top's own 4.762 mW over 1,153 cells,
with 13 delay cells of 0.175 mW (release 1.3: 4.673 mW, 1,135 cells, 9 delay
cells of 0.157 mW). The top's tree stage removed one of the tree builder's
three delay buffers above the register root and added 4
(``runs/excerpts/shilka_evb-clock-tree-1.4.txt``).

Other figures: partition IR drop 0.0265%, the top's 0.096% (VDD, north
spine) and 0.062% (VSS, band); top clock insertion 2.113 ns mean, skew 0.252
ns, slew 85 ps at the sinks (sign-off); partition 66 ps; hold buffers 299 in
the partition and 268 at the top (release 1.3: 298 and 9); placed cells
20,645 and 21,518; coverage 99.40% and 99.67% (partition), 99.51% and 99.45%
(top); mutants 27 of 30 and 20 of 20 (partition), 27 of 30 and 19 of 20
(top), survivors partition 9, 16 and 22 and top 3, 21, 28 and 90.

After the make, each with its own ``--out``:

- ``signoff run --release`` on ``evb_group``: ``SIGNOFF PASS evb_group: 30
  passed`` in 464 s;
- ``signoff run --release`` on ``shilka_evb``: ``SIGNOFF PASS shilka_evb: 31 passed`` in 917 s (its DRC check 911 s);
- ``make pictures``: ``runs/evb_group.png``, ``runs/shilka_evb.png``,
  ``runs/shilka_evb-band.png``, ``runs/evb_group-core_clk.png`` and
  ``runs/shilka_evb-core_clk.png``;
- ``make handoff``: all 67 checks passed in 686 s, with the pin order of both levels as released;
- ``make -j3 correlation`` (``runs/excerpts/correlation-1.4.txt``):
  the partition's ``core_clk`` global-route slack lies +0.101 ns from sign-off's (flow 0.555, sign-off 0.454, the flow optimistic on the worst path and pessimistic by 0.040 ns on average over the 100 worst endpoints); the top's ``core_clk`` -0.296 ns (0.377 against 0.673), ``out_clk`` -0.213 ns (1.783 against 1.996) and ``reg_clk`` +0.015 ns (limit 0.5 ns, 1% of its period); every clock's hold within 0.016 ns. The target of 0.1 ns is missed on three clocks and listed (``signoff/pending``).
