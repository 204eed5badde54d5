Release 1.2: the span limit on the window base, as an ECO, in one clean run
============================================================================

One ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit ``3ff5321``, from a
clean checkout with an empty build folder, at the pinned thread counts
(partition 4 and 8, top 6 and 10, the ECO's stages 4 and 8), then
``signoff run --release`` on ``evb_group-span`` and ``shilka_evb-span``,
each with its own ``--out``, after the make had written its record, then
release 1.2's hand-off, the release 1.2 cases on release 1.1's RTL, the
correlation and the ECO's layout picture. The ECO's method and development
runs are in runs/eco-span-1.rst. A first clean start, of commit ``fe7ada0``,
stopped at once: the ECO's point search named release 1.1's final netlist
as its input, for which no rule exists (the final stage writes it beside
the database), and ``3ff5321`` makes it wait for the database instead.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``::

  make -j2 signoff SIGNOFF_RECORD=--record
  signoff run signoff/evb_group-span.toml -j 8 --release --out build/signoff-release/evb_group-span
  signoff run signoff/shilka_evb-span.toml -j 8 --release --out build/signoff-release/shilka_evb-span
  make handoff-span
  make span-cases-on-1.1
  make correlation
  make runs/evb_group-span.png

Results
-------

The make took 7,093 s (1 h 58 min) and ended with "Every sign-off step
passed":

- ``SIGNOFF PASS evb_group: 29 passed``
- ``SIGNOFF PASS shilka_evb: 30 passed``
- ``SIGNOFF PASS evb_group-span: 30 passed``
- ``SIGNOFF PASS shilka_evb-span: 31 passed``

with every own check of release 1.1's layouts and of the ECO's (the ECO
points' proof and its bad case, scan shift through all 20 chains, four-state
simulation of the patched RTL and of both levels' netlists, the event
counter's proof, flat timing, the floorplan check of both ECO layouts,
TopMetal2 spacing, the IR regions, the memory map on the patched RTL and the
withdrawn macro).

Release 1.1 rebuilt exactly: the final netlists and DEFs of both levels and
the partition's slow timing view equal, byte for byte, those of release
1.1's own release run (runs/release-4.rst), and the ECO's final netlist
equals the development run's.

After the make had written runs/signoff.csv:

- ``signoff run --release`` on ``evb_group-span``: ``SIGNOFF PASS
  evb_group-span: 31 passed`` in 291 s, ``record`` among them;
- on ``shilka_evb-span``: ``SIGNOFF PASS shilka_evb-span: 32 passed`` in
  778 s, ``levels`` reading the partition's run and ``frozen`` holding the
  top to release 1.1's final DEF (15 items);
- ``make handoff-span``: all 67 checks passed in 489 s; the pin order of both
  levels matches ``doc/pins/``;
- ``make span-cases-on-1.1``: its first run stopped because the folder of its
  log did not exist in the clean build folder (``tee`` failed, and the
  target's check with it); the sign-off bench run inside it had made that
  folder, and the second run passed: on release 1.1's RTL with release 1.2's
  bench, window, span_harm, span_stall, span_unset and span_pair fail and
  span_longest passes (``FAIL bench 4 of 9 items passed``). The target now
  makes its folder first (the commit after ``3ff5321``);
- ``make correlation`` on release 1.1's layouts, which the make rebuilt:
  ``core_clk`` -0.226 ns and ``out_clk`` -0.172 ns from sign-off's, the
  listed miss, as in runs/release-4.rst;
- ``make runs/evb_group-span.png``: runs/evb_group-span.png, 19,897 cells by
  unit.

The ECO
-------

``5_5_span_route`` (294 s): the five ECO points proved (``_09734_``,
``_06107_``, ``_09577_``, ``_06110_``, ``_01356_``), 62 cells added, eight
loads moved to the new outputs, the span hold on
``clknet_leaf_127_core_clk_regs`` with the reset and scan enable of a flop
64.0 um away, in the chain of ``scan_in[3]`` (745 flops) after
``compared_event[0]``, 138.5 um away; 105 nets changed and routed with 0
violations and no antenna violation. ``6_final`` (330 s): 8 fanout buffers
on 8 nets, no setup or hold miss to repair. The views' abstract and pin list
equal release 1.1's.

Sign-off of release 1.1 against release 1.2, slow corner for setup and fast
for hold:

=====================================  ==============  ==============
Figure                                 Release 1.1     Release 1.2
=====================================  ==============  ==============
partition ``core_clk`` setup           +0.713 ns       +0.618 ns
partition recovery                     +0.146 ns       +0.139 ns
partition hold                         +0.042 ns       +0.043 ns
top ``core_clk`` setup                 +0.718 ns       +0.718 ns
top ``out_clk`` setup                  +1.540 ns       +1.540 ns
top ``reg_clk`` setup                  +21.815 ns      +21.815 ns
top hold (``core_clk``)                +0.050 ns       +0.046 ns
top hold (``out_clk``, ``reg_clk``)    +0.149, +0.152  +0.149, +0.152
partition power, typical               25.882 mW       25.894 mW
top power, typical                     125.372 mW      125.422 mW
partition placed cells                 19,827          19,897
cells added, removed, resized, moved                   70, 0, 0, 0
nets rerouted                                          442
=====================================  ==============  ==============

The partition's worst ``core_clk`` path now starts at ``compared_event[3]``,
whose output the span test loads as well, behind one of the ECO's fanout
buffers, and ends at ``u_index.pair_earliest[0]``. The top's hold figure is
a source link's port into ``u_group3``, read with the partition's new
views. Flat timing across both levels (``make flat-timing`` on sign-off's
netlists and parasitics): setup +0.618 ns, hold +0.042 ns, 15,393 core sinks
(one more in each partition), latest arrival 2.327 ns, skew 0.529 ns.

The five worst setup and hold paths through the new logic, from the ECO's
final stage on its extracted wires (sign-off's scaling of the nominal
extraction, not sign-off's own run), are in
runs/excerpts/evb_group-span-paths-3ff5321.txt: setup +1.333 ns to +1.534 ns,
from ``compared_event[3]`` through the stale test, the new window test and
the new enable of R into ``walk_last_event``; hold +0.261 ns on the span
hold's scan link to ``compared_event[2]``, then +0.441 ns and up.
