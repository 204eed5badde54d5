Release 1.3: clock power recovery at both levels, in one clean run
==================================================================

One ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit ``224fc5f``, from
a clean checkout with an empty build folder, at the pinned thread counts
(partition 4 and 8, top 6 and 10, release 1.2's ECO stages 4 and 8), then
``signoff run --release`` on ``evb_group-power`` and ``shilka_evb-power``,
each with its own ``--out``, after the make had written its record, then
release 1.3's hand-off, the correlation on its layouts, and the layout
pictures. The failed runs toward it are in runs/release-6.rst; the plan,
candidates and baseline in runs/power-1.rst.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``::

  make -j2 signoff SIGNOFF_RECORD=--record
  signoff run signoff/evb_group-power.toml -j 6 --release --out build/signoff-release/evb_group-power
  signoff run signoff/shilka_evb-power.toml -j 8 --release --out build/signoff-release/shilka_evb-power
  make handoff-power
  make correlation-power
  make pictures-power

Results
-------

The make ran from 03:21 to 05:34 (7,959 s, 2 h 13 min) and ended with
"Every sign-off step passed", with no line in ``build/signoff/misses.txt``.
Its record left runs/signoff.csv as committed: every figure of both
configurations equals the development run's record of ``9ce36f1``.

The make built release 1.1's layouts and release 1.2's ECO (the start that
release 1.3's frozen checks read) beside release 1.3's two levels. Release
1.3's partition reached its GDS at 03:36, 15 minutes in, and its top at
04:03; release 1.1's top, the last of the frozen starts, at 04:16. The final
netlists and DEFs of both levels of release 1.3 are equal byte for byte to
those of the development run of ``9ce36f1`` (runs/release-6.rst), so that
run's own checks, hand-off and pictures read the same layouts; they were
run again here on this run's folders where this record says so. Release
1.1's final netlists and DEFs of both levels, and release 1.2's ECO
partition's, are equal byte for byte to release 1.2's release run of
``3ff5321`` (runs/release-5.rst); the partition's final abstract equals its
early one, and its views' pin list equals release 1.2's.

Sign-off in the make:

- ``SIGNOFF PASS evb_group-power: 30 passed`` (not applicable: rebuilt,
  levels, faults, record), with ``frozen`` holding ports, pins, pin order and
  outline to release 1.2's final layout and every goal met:
  ``clock_power_mw`` 4.789 (at most 7.76), ``power_mw`` 20.883 (at most
  23.9), ``clock_latency_ns`` 1.791 (at most 3.2), ``clock_skew_ns`` 0.293
  (at most 0.35), walk latency 5, append and walk rates 2, die area;
- ``SIGNOFF PASS shilka_evb-power: 31 passed`` (not applicable: rebuilt,
  faults, record) from 04:19 to 05:29, the DRC check alone 4,215 s (the
  development run's took 3,297 s), with ``frozen`` 4 of 4,
  ``macros`` 7 of 7 (the partition's final abstract equals the early one
  that the top was built on), ``levels`` 1 of 1 on the partition's report,
  and the goals 3 of 3: ``clock_power_mw`` 4.673 (at most 7.38),
  ``power_mw`` 100.85 (at most 115.5), die area.

After the make had written its record, each with its own ``--out``:

- ``signoff run signoff/evb_group-power.toml -j 6 --release --out
  build/signoff-release/evb_group-power``: ``SIGNOFF PASS evb_group-power:
  31 passed; not applicable: rebuilt, levels, faults`` in 398 s, ``record``
  18 of 18;
- ``signoff run signoff/shilka_evb-power.toml -j 8 --release --out
  build/signoff-release/shilka_evb-power``: ``SIGNOFF PASS
  shilka_evb-power: 32 passed; not applicable: rebuilt, faults`` in 748 s
  (DRC 743 s), ``record`` 22 of 22.

Own checks of release 1.3 in the make (``make power-own-checks``):

- scan shift through the partition's four chains (747, 747, 747, 745) and
  all twenty of the top (core 1,719 and 1,718 and the partitions' sixteen,
  ``out_clk`` 170, ``reg_clk`` 95) on the final netlists;
- four-state simulation of release 1.2's RTL and of the synthesized
  netlists of both levels: no control output unknown after reset;
- the proof of the CSR's split event counter (k-induction);
- flat timing, both levels with every partition copy on its extraction,
  each mode and corner: setup +0.554 ns and hold +0.247 ns at slow, hold
  +0.062 ns at fast, no net unannotated; ``core_clk`` 1.766 to 2.577 ns over
  15,393 sinks, skew 0.625 ns (limits 5.1 and 0.7 ns); ``out_clk`` up to
  1.192 ns, ``reg_clk`` up to 0.850 ns;
- the floorplans: partition utilization 53.0% of logic cells (61.6% with
  every cell but fill), macros and pins where planned; the top's
  partitions, channels (14.70 to 29.76 um, the edge channels holding only
  160 buffers) and spine's mouth (no cell but the north spine's);
- TopMetal2 spacing on the top's GDS: no wide line, none closer than 5 um
  to a line over 50 um;
- IR drop by region: worst VDD 0.077% and VSS 0.076%, both in the north
  spine;
- the memory map on release 1.2's RTL: six fragments, every store and index
  word as mapped;
- the withdrawn 1024x64 macro in none of the four final netlists;
- the pin order of both levels matching ``doc/pins/``, and the partition's
  views' pin list equal to release 1.2's;
- the clock power script on both sign-off runs, its parts adding up to
  sign-off's ``clock_power_mw``.

Hand-off: ``make handoff-power`` on this run's layouts passed in 7 min 32 s
(67 checks: every view read back, each hand-off SDC alone against the
project's constraints with no port path over 1 ps apart, the GDS's
partition cells equal to the partition's own GDS, and the pin order of both
levels matching ``doc/pins/``).

Correlation: ``make correlation-power`` (runs/excerpts/correlation-1.3.txt)::

  Flow's global-route slack minus sign-off's, ns, on sign-off's 100 worst endpoints of each clock
  (setup at slow, hold at fast); worst path: the flow's and sign-off's worst slack of the clock
  level      check clock    paths    mean   worst  worst path (flow/sign-off)   apart  limit
  evb_group  setup core_clk   100  -0.064  -0.292             0.403/0.554  -0.151  0.100
  evb_group  hold  core_clk   100  +0.003  +0.060             0.080/0.062  +0.018  0.100
  shilka_evb setup core_clk   100  -0.094  -0.252             0.586/0.631  -0.046  0.100
  shilka_evb setup out_clk    100  -0.085  -0.258             1.993/2.085  -0.092  0.100
  shilka_evb setup reg_clk    100  +0.007  +0.180             7.992/7.910  +0.082  0.500
  shilka_evb hold  core_clk   100  +0.030  +0.056             0.073/0.070  +0.004  0.100
  shilka_evb hold  out_clk    100  +0.003  +0.013             0.142/0.129  +0.013  0.100
  shilka_evb hold  reg_clk    100  +0.004  +0.036             0.147/0.159  -0.012  0.500
  FAIL core_clk of evb_group: worst setup path -0.151 ns from sign-off's, limit 0.100 ns

The top's two clocks that missed on release 1.1's and 1.2's layouts now
meet the 0.1 ns; the partition's ``core_clk`` misses it, with the flow
pessimistic. On the worst path, ``u_arb.append_data[32]``, the flow puts the
launch clock 0.099 ns and the capture clock 0.070 ns later than sign-off
(0.021 ns of the gap after the common path's credit) and reads the trunk's
nets up to 46% heavier (47.5 against 32.5 fF on ``clkbuf_1_0_0``'s net) while
the leaf nets agree within 6%; its data path reads 0.130 ns slower, 0.057
ns over the stages that the flow's and sign-off's worst paths share and the
rest where they take different branches of the same cone. It is listed in
``signoff/pending``.

Figures
-------

The before-and-after tables of both levels and flat are in the README,
section "Release 1.3". Excerpts: runs/excerpts/evb_group-clock-power-1.3.txt
and shilka_evb-clock-power-1.3.txt (``scripts/clock_power.py`` on this
run's sign-off), evb_group-slacks-1.3.txt and shilka_evb-slacks-1.3.txt
(``scripts/clock_slacks.py``), flat-slacks-1.3.txt (``--flat`` on ``make
flat-timing``), evb_group-clock-tree-1.3.txt and
shilka_evb-clock-tree-1.3.txt (the flow's final clock reports of release
1.2 and 1.3). Pictures: runs/evb_group-power-core_clk.png and
runs/shilka_evb-power-core_clk.png against runs/evb_group-core_clk.png and
runs/shilka_evb-core_clk.png.

Not run
-------

Every step that release 1.3 set out to run was run. The flow's hold
margins and fitted clock wire parasitics were not fitted again on
release 1.3's trees (Design review, row P-6), and no attempt was made to
close the partition's correlation miss.
