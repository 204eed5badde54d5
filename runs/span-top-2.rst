Span hold at the top, up to the event that it admits
====================================================

Row S-1 of "Design review" is a walk that falls more than the span behind the
headers: headers beyond the span are refused, and once the walk resumes, the
span hold lets R rejoin them. Release 1.2's top run ``span_hold`` sets the
hold and admits the header of 16,483 with the walk still held at C = 100. It
then builds 101 and 102 and stops, so the event of 16,483 never reaches the
output. Building it takes a walk of about 16,381 more events.

The new top run ``span_rejoin`` goes on until that event is built. The walk
builds 100, and with WALK_ENABLE cleared one source of each partition (1, 6,
11 and 16) stores a fragment of 101, so R and the walk end E are 101. With
WINDOW at 16,383 the header of 16,484 (16,384 above C, 16,383 above R) is a
window drop that sets the hold. WINDOW goes back to 1,024, WALK_ENABLE is set
again, and the walk builds 101, so the hold now has to survive a compare. The
header of 16,483 then lies 16,382 above C and R. Only the hold takes it, and
E follows it, because the gate is low. The walk builds every count from 102 to
16,483, and the bench checks all 16,384 events word by word, the last one with
the four fragments of 16,483. The run ends with every partition register, R at
16,483, every page free and EVENT_COUNT at 16,384.

The bench's expected event table holds 16,384 events, which sets the shape of
the run. A header refused at one C and admitted after a later compare lies at
least 16,384 above the first C, so its event would be the 16,385th. The run
therefore refuses 16,484 and admits 16,483, one count below the edge of the
span. Every count in between is an empty event. WALK_DELAY counts only after a
fall of the gate and WALK_TIMEOUT only while a partition is busy, so neither
register shortens an empty event, and the walk runs at the rate that the
sequencer and framer give: 16,382 events in 73,733 core cycles, 4.50 cycles
an event (measured in a copy of the case files with the bench's measure
command around the walk).

Commands and results
--------------------

Case files and the head bench, with ``+test=span_rejoin`` as the twelfth entry
of the top design file::

  python3 model/gen_top_cases.py --only span_rejoin
  signoff run signoff/shilka_evb.toml -j 2 --only lock,design,bench --out build/h-top/bench-head

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 38 s
   events 16384, cut 0, passed over 0, words 49198, background reads 0
   - Verilator: $finish at 784us; walltime 2.410 s; speed 326.342 us/s

The run takes 2.4 to 2.7 s of wall time (784 us simulated), against 2.4 to
2.8 s for ``store``, the longest released run, so it stays in CI's bench. The
design file now holds twelve runs, the most that sign-off allows.

Each failing case was run on a scratch copy of the RTL through scratch copies
of the design file and the sign-off configuration, with only ``span_hold`` and
``span_rejoin`` as runs::

  signoff run build/h-top/shilka_evb_hold.toml -j 2 --only design,bench --out build/h-top/scratch-hold
  signoff run build/h-top/shilka_evb_compare.toml -j 2 --only design,bench --out build/h-top/scratch-compare

.. list-table::
   :header-rows: 1

   * - RTL
     - ``span_hold``
     - ``span_rejoin``
   * - head
     - pass
     - pass
   * - the span hold never set (``span_hold <= 1'b1`` made ``1'b0`` in ``evb_page_alloc``)
     - fail
     - fail
   * - the span hold cleared whenever the last compared count changes
     - pass
     - fail

With the hold cleared by a compare, the walk builds 100 and 101, the header
of 16,483 is a window drop, R stays at 101 and the walk ends there::

  ERROR at 1957609.665 ns [span_rejoin_walk] events missing: 2 of 16384 expected events taken, next is 0066
  ERROR at 1957609.665 ns [span_rejoin_walk] 16382 expected events never arrived, first 0066 (index 2)

The hold that is never set fails the same two lines in ``span_rejoin``, and
``span_hold`` reports ``[span_hold_set] register 0103 read 00010066, expected
00014063``. Only the new run sees a hold that does not outlast a compare,
because ``span_hold`` admits its header before the walk resumes.

Mutant 90 of the top
--------------------

The mutants run of head's top (``signoff run signoff/shilka_evb.toml -j 2
--only mutants``, before ``span_rejoin`` was added) draws mutant 90 where
runs/mutants-1.rst lists it, and it survives:

.. code-block:: text

   note: survivor 90 (control): rtl/evb_src_port.sv:68: the value after 'end else if (arrive) begin' stuck at 0 in 'if (skid_valid) begin', in the logic of u_group0.g_source[2].u_port.src_ready

While the source port waits with a byte and the link is idle, the mutant
keeps ``src_ready`` low where the design raises it, so a front end that
resumes during the wait has its first byte taken one edge later, not into the
skid entry. Neither the specification nor "Interfaces and registers" gives
that cycle. The interface lets ready change at any time and bounds only the
acceptance rate, and the partition waits only in traffic that it may
throttle. The specification's "Append path" now says that the cycle is free
and why, and the mutant stays listed with that reason. The locked top bench
could see the held cycle only as a longer span in a link rate check, which
would then need a model of throttling that the specification does not give.

The same run leaves survivors 3, 13, 21, 28 and 90 (26 of 30 and 19 of 20
caught). Every top survivor that runs/mutants-1.rst lists has a written
reason. Its numbers 20 and 26 read 21 and 28 in this draw: 21 is the
``test_mode`` input of a reset synchronizer and 28 a constant bit of the
modulo compare in ``evb_index`` (``pair_earliest``), which match the listed
reasons.

Not run
-------

Gate-level simulation, coverage, and a mutants run with ``span_rejoin``
among the runs were not run, nor the whole sign-off. The gate-level time of
the run is not known, since no netlist was built here. It simulates 784 us,
about 1.2 times the longest released run.
