Per-link rate check of the top bench
====================================

The whole sign-off of the routed top (route-3) failed its gate-level
simulation in the top bench's ``frames`` run with random seed 2, on the
synthesized and on the final netlist::

  BENCH FAIL: 2 errors, first: [link_rate] source 5 took 476 bytes in 506 cycles (4 held), the model gives 502 to 502

The same run fails at RTL with seed 2 (``+verilator+seed+2``), so it is
neither an unknown value nor a timing effect. The seed changes the
``evt_ready`` patterns of the earlier back-pressure cases, and so the slot
parity and the round-robin pointer with which ``link_rate`` starts. With
the old traffic, 12 of seeds 1 to 24 failed.

Cause
-----

Source 5 sent 30-byte fragments with a 2-cycle pause, so each fragment ends
in a 2-byte line. Four released lines (source 5 twice, 6 and 7) met three
append slots, both of source 5's line buffers were full, and its port held
``src_ready`` low for two cycles at the next header, twice in the window.
Every line was still taken within the eight cycles that the specification
("Bank arbiter and slots") promises, and nothing there promises an unheld
link after a short last line. The bench's traffic generator had taken an
average line demand under one line in two cycles to mean that no link is
ever held, which is necessary but not enough. The design is not at fault.

Fix
---

The reference model (``links_never_held``) now decides from the
specification's own guarantees whether a partition must take every link at
one byte a cycle: headers two cycles apart are judged at once with the
verdict in the third cycle, a released line is taken within eight cycles,
and a line holds one of its source's two buffers from its first byte. The
``link_rate`` case is generated to meet that test on all four partitions,
with pauses of 6, 4 and 2 cycles after last lines of 2, 4 and 6 bytes, and
partition 2 runs four links at exactly the line rate. The check itself is
unchanged and still exact.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL ``frames``, seeds 1, 2, 3
     - pass, fail, pass
     - pass, pass, pass
   * - RTL ``frames``, seeds 1 to 24 (before), 1 to 40 (after)
     - 12 of 24 fail
     - 40 of 40 pass, no held cycle in 640 link checks
   * - sign-off's gate-level binaries (synth and final), seeds 1, 2, 3 and all ones
     - seed 2 fails
     - 8 of 8 pass

The check still fails on scratch RTL copies in which a released line waits
one cycle more (8 of 8 seeds) or the last header byte is held a cycle (8 of
8). A fixed-priority arbiter is not caught, since without throttling it
still serves every line within eight cycles, and mutant 90 still survives.
The whole sign-off of the top has not run again on these cases yet.
