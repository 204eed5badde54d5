Protocol models on the span rule of release 1.2
===============================================

Question
--------

The message model had checked the first proposal for the window base's span
(a span of SPAN_LIMIT 1 from the count after the last request accepted, with
WINDOW 1), not the rule that release 1.2 built: SPAN = 16,383 above the last
compared count C, the span hold beside R, and no stale header setting an
unset R once a request has been compared. This run moves the model onto that
rule and runs it at the smallest size at which requests and headers collide.

Changes to the model
--------------------

``evb_messages.m`` now judges each header as ``evb_page_alloc`` does, with the
window hit, the distance above R, the stale test at or below C, the span term
and the hold set and cleared as in the RTL and the reference model. It keeps
16 counts and scales the span with them. A header with d = (c - C) mod 16
from 4 to 7 is beyond the span, so SPAN is 3, and WINDOW may be 1 to 3. In
8 counts SPAN would be 1, and a header of the second waiting request, two
above C, would be refused, which never happens at full size ("Protocol
models", section "Message model").

Three additions were needed to reach the whole rule. A second partition is
kept as a window base alone, so that requests can be compared while R is
unset and the walk can pass R by less than the span. Headers now range from
WINDOW below R to SPAN + 1 above it, or around the next count to build while
R is unset. A stream configuration, whose sources send headers each 0 to
WINDOW above the one before, checks that no such header inside the span is
refused. Heads at C and exactly half the count space from it are freed as
the walk engine frees them. The first proposal stays behind
``SPAN_ADOPTED``.

``model/protocol/model.mk`` gained ``MODEL_SETTINGS`` (configurations that
must pass and run in ``make model``) and two entries of ``MODEL_AS_WRITTEN``.
A setting that matches no constant now stops the build, and a variant whose
run ends without an error trace counts as having no counterexample.

Results
-------

Run as ``make MODEL_BUILD=build/h-protocol/final model`` and ``make
MODEL_BUILD=build/h-protocol/final model-as-written``, rumur 2025.02.02, four
threads each:

::

  State Space Explored:
  	1194353 states, 18462298 rules fired in 87s.
  ...
  	1139493 states, 17969628 rules fired in 76s.
  window_largest: 1499739 states, 29233047 rules fired in 135s.
  stream: 1547135 states, 12518625 rules fired in 83s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``evb_messages``
     - first proposal, SPAN_LIMIT 1, WINDOW 1: 254,988 states, 11 s
     - release 1.2's rule, SPAN 3, WINDOW 1: 1,194,353 states, 87 s, liveness proved
   * - ``window_largest``
     - none
     - WINDOW 3: 1,499,739 states, 135 s, liveness proved
   * - ``stream``
     - none
     - 1,547,135 states, 83 s, liveness proved
   * - ``evb_alloc_pipeline``
     - 1,139,493 states, 68 s
     - unchanged, 1,139,493 states, 76 s
   * - ``make model-as-written``
     - eight variants fail
     - ten variants fail, 71 s in all

The rule as built passes every check. The model's one counterexample to it
needs the limit on the first spill lifted (``first_spill``): another
partition starts the walk at c, this partition's first header c + 4 is
stored, and after the compare of c R lies beyond the span. That is the first
item of "Known limitations" in the specification, and it appears at full size
too. The broken rule ``hold`` (hold never set) fails the stream check after
199,605 states with the trace of ``span_stall``:

::

  first_spill: invariant "counts within the span of the last compare" failed
  hold: Assertion failed: .../hold/evb_messages.m:479.9-60: header of a steady stream refused

The other eight variants give the same counterexamples as before.

Tests
-----

The new partition case ``span_first`` runs at the end of the window run
(``+test=window +then=...,span_first``). A thirteenth plusarg entry failed the
design check (``fail bench/runs: 13 runs (at most 12)``), so the case is
chained like the other span cases. It adds 1,115 cycles, about 10 ms of
simulation, and the bench passes:

::

  case tests/cases/evb_group/span_first.txt: 1115 cycles, 0 errors
  PASS  bench        15 of 15 items passed, 26 s

Scratch RTLs under ``/tmp/h-protocol``, with the case run alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``span_first``
     - ``span_stall``
   * - head
     - pass
     - pass
   * - span applied before the first compare (``compared_valid`` left out of ``beyond_span``)
     - ``ERROR cycle 73: walk_busy does not cover count 20000 of source 1 while it arrives (busy 0/0)``
     - pass
   * - hold never set
     - ``ERROR cycle 738: walk_busy does not cover count 30000 of source 3 while it arrives (busy 0/17500)``
     - ``ERROR cycle 1237: walk_busy does not cover count 21382 of source 3 while it arrives (busy 0/21382)``
   * - release 1.1 (commit b4d12dd)
     - ``ERROR cycle 365: walk_busy_event 19000 is no fragment still being appended and not yet compared``
     - not run

What was not checked
--------------------

The model holds one other window base, never more than SPAN ahead of this
partition's R, so a partition left behind by the walk is outside it. WINDOW 2
was not run. The pipeline model has no window and was not changed. Coverage
and mutants of the partition were not run.
