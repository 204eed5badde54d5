Release 1.3: clock power recovery at both levels
================================================

Release 1.3 builds release 1.2's function again at both levels with smaller
clock trees (the plan in "Integration notes", section "Release 1.3: clock
power recovery", and its candidates in runs/power-1.rst). This record gives
the runs toward its release: two clean runs that failed, and the
continuation of the second in its own build folder, which signed off the
partition (``evb_group-power``) and not yet the top. Release 1.3 is not
released: the top is not signed off, and no clean run of a final commit has
been made.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``, at the pinned thread counts::

  make -j2 signoff SIGNOFF_RECORD=--record

Attempts
--------

First clean run, commit ``61116d7`` (21:58 to 23:02, stopped by hand): both
levels built; the partition's sign-off failed one check::

  FAIL  frozen       2 of 4 items passed, 90 s
  pins: 263 changes: core_rst_n (was Metal4 806.3 0.0 806.5 0.72, is Metal4 849.5 0.0 849.7 0.72), ...
  pin_order: 246 changes ...

The partition's pin placer follows the netlist and the placement, so
release 1.2's netlist, placed afresh, moved release 1.1's pins. Every other
check of that run passed, with ``power_mw`` 20.844 mW and
``clock_power_mw`` 4.744 mW. Fix (``6ae2ce1``): the partition's pins come
from the released order, ``doc/pins/evb_group.txt``, as the top's do.

Second clean run, commit ``6ae2ce1`` (23:05 to 00:18): both levels of
release 1.3 built, release 1.1 rebuilt (its partition's final netlist and
DEF equal release 1.1's release run byte for byte) and release 1.2's ECO
made, then the make stopped where the ECO's views are compared with
release 1.1's::

  cmp: build/evb_group/views/evb_group.lef: No such file or directory
  the ECO's abstract differs from release 1.1's

``make signoff`` no longer signs off release 1.1, so nothing had built
release 1.1's views, which that rule reads without naming them. Fix
(``e96a604``): the rule names them; release 1.3's partition sign-off no
longer waits for its top.

Continuation of the second run in the same build folder, commit
``e96a604`` (00:21 to 00:52, stopped by hand): ``SIGNOFF PASS
evb_group-power: 30 passed``; the top's sign-off failed one check::

  FAIL  macros       6 of 7 items passed, 128 s
  fail lef/evb_group: 6 differences from the LEF that the layout was made with:
  the obstructions on Metal1, the obstructions on Metal2, ...

The top had been built on the early abstract of the placed partition,
whose obstructions end at the core's edge (x = 1,246.08 um). In the final
partition a Via2 of ``u_index.busy1_event[8]`` sits on that edge, so the
final views obstruct every layer up to 1,246.225 um. In release 1.1 the two
abstracts were equal. Fix (``f2b8325``): release 1.3's top is built on the
partition's final views, which sign-off reads; in a clean run it still
finishes before release 1.1's chain, which its frozen start needs.

Rebuild of the top on the final views, commit ``f2b8325`` (00:53 to 01:41):
the partition's sign-off ran again and passed (``SIGNOFF PASS
evb_group-power: 30 passed``), and the top stopped at global route::

  5_1_routed: setup WNS -0.540 ns, TNS -4.942 ns, hold WNS 0.059 ns
  Total Placement Failures:         78
  [ERROR DPL-0036] Detailed placement failed.
  [WARNING EST-0165] Exception during parasitic update: DPL-0036.

On the final views' timing the top placed differently (``4_cts`` +0.118 ns
against +0.434 ns on the early abstract), and the long-wire buffers of
repair at global route fell over the partitions, where legalization inside
repair found no row within its reach. Fix (``9ce36f1``, not yet run at the
top): the cause of the macro mismatch is removed in the partition instead.
Its north and east margins, which hold no pins, get routing obstructions on
Metal1 to Metal5 at the floorplan, so no signal wire or via reaches past the
core there, and the top goes back to the early abstract of the placed
partition, on which the top of the second run routed and met every check
but that one.

Development run of ``9ce36f1`` (01:43 to 03:08), in the development build
folder, not a clean run: the partition from synthesis with the obstructions
(its final abstract now equals the early one, ``cmp`` silent), its sign-off
(``SIGNOFF PASS evb_group-power: 30 passed``, every figure equal to the
continued run's above), the top from synthesis on the partition's early
abstract, started once the partition was placed, and the top's sign-off:
``SIGNOFF PASS shilka_evb-power: 31 passed`` (DRC 3,297 s), with ``frozen`` 4 of 4, ``macros`` 7 of 7 and the goals: ``clock_power_mw`` 4.673 mW (at most 7.38) and ``power_mw`` 100.85 mW (at most 115.5).

Release 1.3's partition
-----------------------

The partition of the second clean run (commit ``6ae2ce1``, with the pins
from the released order), signed off twice in the same build folder and
then with ``--release``:

- ``make -j2 signoff``: ``SIGNOFF PASS evb_group-power: 30 passed``, with
  ``frozen`` holding ports, pins, pin order and outline to release 1.2's
  final layout (4 of 4), and every goal (8 of 8): ``clock_power_mw`` 4.789
  (at most 7.76), ``power_mw`` 20.883 (at most 23.9), ``clock_latency_ns``
  1.791 (at most 3.2), ``clock_skew_ns`` 0.293 (at most 0.35), walk latency
  5, append and walk rates 2, die area;
- ``signoff run signoff/evb_group-power.toml -j 8 --release --out
  build/signoff-release/evb_group-power``, after the make had written its
  record: ``SIGNOFF PASS evb_group-power: 31 passed`` in 377 s, ``record``
  18 of 18;
- own checks on its final layout, run by hand: the floorplan check (53.0%
  of logic cells, within 1.5 points of 53%; clock tree 974 cells and
  3.04 points of the core against release 1.2's 995 cells and 7.54 points),
  scan shift through its four chains (747, 747, 747, 745), the withdrawn
  macro in neither netlist, the pin order matching ``doc/pins/evb_group.txt``
  and the views' pin list equal to release 1.2's.

==========================================  ===========================  ===========================
Figure (sign-off unless named)              Release 1.2                  Release 1.3
==========================================  ===========================  ===========================
clock network (scripts/clock_power.py)      9.700 mW, 1,090 cells        4.789 mW, 1,069 cells
  root and trunk buffers                    2.116 mW (281 buf_16)        1.139 mW (302 buf_8, 15 buf_4)
  leaf buffers                              4.560 mW (611 buf_16)        1.140 mW (610 buf_4)
  skew-repair delay cells                   0.645 mW (37)                0.363 mW (47)
  dummy loads                               0.228 mW (66)                none
  clock gates                               0.235 mW (95)                0.233 mW (95)
  clock wires                               1.155 mW                     1.153 mW
  sink pins                                 0.761 mW                     0.761 mW
power, typical, workload                    25.894 mW                    20.883 mW
core_clk setup, slow                        +0.618 ns                    +0.554 ns
recovery, slow                              +0.139 ns                    +1.343 ns
hold, fast                                  +0.043 ns                    +0.062 ns
clock insertion (mean), skew                1.653 ns, 0.191 ns           1.791 ns, 0.293 ns
flow's final clock report                   1.564-1.815 ns, 0.251 ns     1.739-2.032 ns, 0.293 ns
clock slew at the sinks, typical            47 ps                        70 ps
hold buffers                                281                          298
utilization, logic cells / every cell       53.2% / 66.3%                53.0% / 61.6%
placed cells                                19,897                       19,759
IR drop                                     0.042%                       0.026%
coverage, mutants                           99.39% / 99.67%, 27 of 30,   99.39% / 99.67%, 27 of 30,
                                            20 of 20                     20 of 20
==========================================  ===========================  ===========================

The worst setup path moved into the arbiter's append data
(``u_arb.append_data[32]``), 0.064 ns below release 1.2's worst, within
the 0.1 ns that release 1.3 may give up. The clock tree levels are in
runs/evb_group-power-core_clk.png against runs/evb_group-core_clk.png: up
to 14 clock cells from the port to a sink (release 1.2: 13), since the
sized-down leaves add a level of the balance step's delay cells on some
branches. Excerpts: runs/excerpts/evb_group-clock-power-1.3.txt (and
-1.2), runs/excerpts/evb_group-slacks-1.3.txt (and -1.2, written by
``scripts/clock_slacks.py``) and runs/excerpts/evb_group-clock-tree-1.3.txt
(the flow's final clock reports of both releases, concatenated).

Not run
-------

The top's sign-off on release 1.3, the project's own checks that need the
top (flat timing, TopMetal2 spacing, IR regions, the memory map on the
top, the top's floorplan and scan shift), ``make handoff-power``,
``make correlation-power`` and the top's ``--release`` run. The top of the
second clean run, built on the early abstract, had passed 27 checks of its
sign-off and failed ``macros`` when it was stopped during DRC; its
figures were not kept.

The development run's own checks on the top, its hand-off and its
correlation were run afterwards, and the clean run of ``224fc5f`` that
released 1.3, with byte-equal layouts, is in runs/release-7.rst.
