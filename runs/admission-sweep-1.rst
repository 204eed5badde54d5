Admission against a compare, and the walk that ends at 989
==========================================================

Two partition cases close review rows S-7 and S-4. ``span_sweep`` moves the
last byte of a header at the span's edge, one cycle at a time, across the
compare that moves the edge, and ``span_short_walk`` runs the second case of
row S-4 with the walk of the spill before ending at C = 989. Both are written
by ``model/gen_cases.py`` and run at the end of the partition bench's window
run.

Reach of the admission pipeline
-------------------------------

The source port registers the last header byte at edge P and raises its
admission request at P + 1. The allocator picks the header in the next cycle,
registers its distances at P + 2, and registers the verdict at P + 3 from the
last compared count as it stands in that cycle. Picks are at most one in two
cycles and go round robin, so a header judged last of four taken together is
picked six cycles later and judged at P + 9. The walk engine registers the
compared count at the same edge S as ``walk_sum_valid``. A header is
therefore judged against the request's count when S is at most V - 1, where V
is its verdict edge. With the lead L = S - P, that holds at every lead up to 2
and at no lead from 9 up, and between 3 and 8 it depends on the headers of the
other links. A last header byte that waits inside the source port, for the
verdict of the link's previous fragment or for a line buffer, delays V by the
wait. We put these figures into the "Requests that meet" row of "Interfaces
and registers", which before gave only "the admission pipeline's few cycles".

The sweep
---------

Each trial starts from a core reset. Request 1,000 is compared with nothing
stored, header 17,000 on source 2 sets R, and header-only window drops of
40,000 on sources 1 and 0 set their window flags, so that FLAGS reads the same
after either verdict. Header 17,384 on source 0 then meets the compare of
request 1,001. Against 1,000 it lies 16,384 above C and is a window drop that
sets the span hold and leaves R at 17,000. Against 1,001 it is stored and
moves R to 17,384. Two later headers show which count R and the hold followed.
Header 16,300 on source 1 is stored only when R stayed at 17,000, and after
request 2,000, header 18,100 on source 2 is stored either through the hold or
inside the window of 17,384. The bench's record of headers judged together
reads STORED_COUNT, DROP_COUNT and QUEUE_DEPTH of the three sources, FREE_PAGES
and FLAGS, and accepts only the stored sets that the lead allows, {1, 2}
against 1,000 and {0, 2} against 1,001. A mixed outcome, such as a stored
17,384 with R left at 17,000, gives another set. The walk then builds the
fragments of the stored set, and ``walk_last_event`` must read 18,100 in every
trial.

The header and the request are timed from one falling edge, with the
request's delay at 14 cycles and the header's gap at 12 - L. The lead of every
trial was read from a run with ``+verbose`` (the edge of the trace line
"header of count 17384" against the edge before "summary of count 1001"), and
each came out as intended. In the contended half, window drops on the other
three sources are taken at the same edge as 17,384 (the bench checks that),
and the round robin judges 17,384 last.

.. list-table:: Sweep on head's RTL
   :header-rows: 1

   * - Lead L (cycles)
     - Allowed
     - Judged against, quiet
     - Judged against, contended
   * - 12 to 9
     - 1,000
     - 1,000
     - 1,000
   * - 8 to 3
     - either
     - 1,000
     - 1,001
   * - 2 to -4
     - 1,001
     - 1,001
     - 1,001

The quiet partition turns over between leads 3 and 2 and the contended one
between 9 and 8, exactly at the two ends of the reach. A verdict one cycle
later or earlier than the design gives therefore fails one trial.

The walk that ends at 989
-------------------------

Fragments of 985, 987 and 989 are built and counts 990 to 999 are never
sent, so C is 989. Every 512th count of the spills 1,000 to 9,190 and 9,191 to
17,381 follows on source 1, then 17,370 to 17,381 on source 2. Header 17,372
(16,383 above C) is stored, and 17,373 to 17,381 (16,384 to 16,392 above C)
are window drops. R stays at 17,372 and DROP_COUNT 2 reads 9. A header of
18,500 on source 0 is a window drop while the walk stands at 2,024, and the
same count on source 3 is stored through the hold once request 2,536 is
compared, 1,128 above R. R reads 18,500, and the walk builds every stored
fragment and no fragment for 17,373 to 17,381.

Commands and results
--------------------

From the repository's root::

  python3 model/gen_cases.py --only span_sweep,span_short_walk
  signoff run signoff/evb_group.toml -j 2 --only lock,design,bench --out build/h-sweep/bench-evb_group

The window run reads ``+test=window
+then=span_harm,span_longest,span_stall,span_unset,span_pair,span_sweep,span_short_walk``,
since the bench already has its twelve runs::

  case tests/cases/evb_group/span_sweep.txt: 13343 cycles, 0 errors
  case tests/cases/evb_group/span_short_walk.txt: 1615 cycles, 0 errors
  run window,span_harm,span_longest,span_stall,span_unset,span_pair,span_sweep,span_short_walk: 59358 cycles, every check passed
  PASS  bench        15 of 15 items passed, 26 s

The window run's simulation takes 0.312 s of wall time, against 0.236 s
without the two cases, and the bench check 26 s against 24 s, most of it the
build. ``span_sweep`` alone takes 0.09 s and ``span_short_walk`` 0.02 s.

Scratch copies of the RTL
-------------------------

Each bug was put into a copy of ``rtl/`` under ``build/h-sweep/mut-NAME/``,
with copies of the design file and the sign-off configuration that point at
it and run the two cases (``signoff run build/h-sweep/mut-NAME/evb_group.toml
-j 2 --only design,bench``).

.. list-table::
   :header-rows: 1

   * - Bug
     - Case that fails
     - First failing line
   * - admission sees the compared count one cycle late
     - ``span_sweep``, quiet, lead 2
     - ``headers judged together: stored set 0110 is not one that an order of judging gives``
   * - admission sees the count of a request while it is compared, one cycle early
     - ``span_sweep``, contended, lead 9
     - ``headers judged together: stored set 0101 is not one that an order of judging gives``
   * - R and the span hold follow the compared count one cycle later than the verdict
     - ``span_sweep``, quiet lead 2 and contended lead 8
     - ``headers judged together: stored set 0111 is not one that an order of judging gives``
   * - span test off by one (a header 16,384 above C is inside)
     - both, and ``span_short_walk`` at header 17,373
     - ``walk_busy_event 17373 is no fragment still being appended and not yet compared``, then ``walk_last is 1/17373, expected 1/17372``
   * - a header refused for the span never sets the hold
     - both, and ``span_short_walk`` at header 18,500
     - ``walk_busy reported count 18500 of source 3 for 0 cycles, not at least two``, then ``walk_last is 1/17372, expected 1/18500``

The span mutant passes ``span_sweep`` at none of leads 12 to 9 (eight
errors), and the hold mutant fails it in the first trial, where 18,100 is
then a window drop.

What is not checked
-------------------

The window flag of header 17,384 is set before the trial, so FLAGS cannot
show whether a drop was a window drop. No other drop is possible there, since
the store is empty and the queues are short. The sweep covers the span term
only, not the stale test, and a quiet partition and one with 17,384 judged
fourth, not second or third. A span hold left set after 17,384 is stored does
not show at the ports in this trial, because no header lies inside the span
and more than WINDOW above 17,384. The wait of a last header byte inside the
source port is not swept. The lead depends on the bench's drivers, and the
bench does not check it itself, so the trace above is the evidence.
