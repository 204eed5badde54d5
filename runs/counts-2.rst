Heads at 32,768 during the next compare, and the walk sequencer at 32,768
=========================================================================

Cause and fix
-------------

Two partition cases of design review row C-1 showed the walk keeping a head
exactly 32,768 counts from C. The first request frees a 255-line stale chain,
and the next request is compared while the background release is still busy
with it. The walk of b0a470c judged the first head against the request alone
during a compare, so a head that was at or below C but not yet freed read as
above C once C had moved on. Commit 0030a05 judges heads against C in every
cycle, also during the next compare, and keeps a first head marked stale
until it is freed. The same commit makes the top's walk sequencer take a next
count exactly 32,768 below the walk end as at or below it (row C-4), as the
reference model does.

The two cases are now written by the generator as ``count_race_kept`` and
``count_race_lost`` and run at the end of the partition bench's stale run. The
sequencer at 32,768 cannot be reached by a top run, since it needs 32,769
events and the top bench's table holds 16,384. We drive the sequencer alone in
a short bench of its own instead (``tb/evb_walk_seq_tb.sv``, ``make
check-walk-seq-counts``). It tries a walk end 32,767, 32,768 and 32,769 counts
above the next count, and a busy count 32,767, 32,768 and 32,769 counts below
it. ``make test-check-walk-seq-counts`` runs it on a copy of the sequencer
whose at-or-below test leaves out 32,768, which is the test of b0a470c, and
expects the two failing lines below.

Row C-7 got one case as well. In ``span_hold_full`` the span hold alone takes
header 21,382 while the store is full. It is dropped for space, moves R and
clears the hold, so header 25,000, 3,618 above the new R, is a window drop.
It runs at the end of the window run.

Commands, from the repository's root::

  python3 model/gen_cases.py --only count_race_kept,count_race_lost,span_hold_full
  make check-walk-seq-counts
  make test-check-walk-seq-counts
  signoff run signoff/evb_group.toml -j 2 --only lock,design,bench --out build/h-followup/bench-evb_group
  signoff run signoff/shilka_evb.toml -j 2 --only lock,design,bench --out build/h-followup/bench-shilka_evb

The generator run with no option writes all 25 cases, and the 22 cases
that were there before are byte for byte equal to the files in
``tests/cases/evb_group``. Each scratch RTL got a copy of the design file and
the sign-off configuration that names the changed file in place of the one
under ``rtl/`` and runs the new case alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Head (0030a05)
     - Scratch RTL
     - First failing line on the scratch RTL
   * - count_race_kept
     - pass, 2,445 cycles
     - ``evb_walk.sv`` of b0a470c
     - ``ERROR cycle 2389: register 01 reads 00000010, expected 00000030``
   * - count_race_lost
     - pass, 2,475 cycles
     - ``evb_walk.sv`` of b0a470c
     - ``ERROR cycle 2332: count 1001: summary present 0000, expected 0010``,
       then the watchdog after 20,001 cycles
   * - span_hold_full
     - pass, 9,031 cycles
     - allocator that clears the hold only for an admitted header
     - ``ERROR cycle 7142: walk_busy_event 25000 is no fragment still being
       appended and not yet compared``, then ``walk_last is 1/25000,
       expected 1/21382``
   * - span_hold_full
     -
     - RTL of release 1.1 (before e5caf69)
     - ``walk_busy_event 18382 is no fragment still being appended and not
       yet compared``
   * - ``make check-walk-seq-counts``
     - pass, 6 trials, 12 s with the Verilator build
     - ``evb_walk_seq.sv`` of b0a470c
     - ``error: walk end 32,768 above: walk end 33768, next count 1000: no
       request within 100 cycles`` and ``error: busy 32,768 below: busy count
       33769, next count 1001: request of 1001 while busy``

The allocator's copy that clears the hold only for an admitted header passes
``span_stall``, so without the new case the bench does not catch it.

Both benches pass on head's RTL with the new cases. The partition
(23 s in all)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        15 of 15 items passed, 22 s

and the top (38 s in all)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 36 s

The stale run now takes 15,979 cycles (11,059 before) and 0.17 s of
simulation, and the window run adds 9,031 cycles for ``span_hold_full``.

Not run
-------

Coverage, mutants and gate-level simulation were not run. The top bench has
no new run. Rows C-2, C-5, C-6 and C-8 and the rest of row C-7 are covered by
text in the specification's "Known limitations", not by a test.
