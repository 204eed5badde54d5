Event counts at the partition's ports
=====================================

Question
--------

The partition judges a count d = (c - C) mod 65,536 counts above the last
compared count C in two places ("Shilka-EVB specification", section "Event
counts"). The allocator judges a header at admission, which is stale at d = 0
and from 32,768 on, a window drop from 16,384 to 32,767, and otherwise judged
by the window of R. The walk frees a head entry of a source's queue that lies
below the request under compare, and once the compare is done, one at or
below C as well. The RTL before commit ac7f709 kept a head exactly 32,768
from C, and the released cases never built such a head, so the partition
bench passed on both versions. This run asks which distances the released
cases reach and adds cases for the ones they miss. Each new test is then seen
to fail on a scratch copy of the RTL with the bug that it targets.

Distances that the released cases reach
---------------------------------------

We wrapped ``Partition.begin``, ``request`` and the release of stale heads of
the reference model in a scratch script, ran every case function of the
generator, and logged each header and each head whose distance from C is
one of the eight below. Heads are logged as the compare of a request meets
them (d counted from that request) and after it, against C.

.. list-table::
   :header-rows: 1

   * - d
     - Header, R unset
     - Header, R set
     - Head in the walk
   * - 0
     - stale: reset, span_unset
     - stale: stale
     - present at its compare: every case; duplicate freed after the compare: workload, dr6, window, stale, csr, random; late fragment freed as indexed: stale
   * - 1
     - stored: reset, span_pair, span_unset
     - stored: every case
     - kept: every case
   * - 16,383
     - none
     - stored: span_pair, span_stall; dropped for space: span_stall
     - kept: window, span_stall
   * - 16,384
     - none
     - window drop: span_pair, span_stall
     - none
   * - 32,767
     - none
     - none
     - none
   * - 32,768
     - stale: span_unset
     - none
     - none
   * - 32,769
     - none
     - none
     - none
   * - 65,535
     - stale: span_unset
     - stale: stale
     - freed at its compare and after it: stale, random

New cases
---------

Two cases were added to ``model/gen_cases.py``. The stale run now runs them
after ``stale`` (``+test=stale +then=count_half,count_distances`` in
``designs/evb_group.json``), because the partition bench already has the
twelve runs that sign-off allows.

``count_half`` reaches heads exactly 32,768 from C in three ways. First the
walk jumps from 999 to 33,768 past a stored head of 1,000, so the head is
kept during that compare and freed after it. The stale flag and counter of
source 0 are set, FREE_PAGES returns to 64, QUEUE_DEPTH is 0, and a request
of 1,000 then finds no fragment. Second, a 900-byte fragment of 1,001 is
compared while it arrives, the walk jumps to 33,769, and the fragment is
freed as stale when its index entry is written. Third, after a core reset,
source 0 holds 1,000 ahead of 33,768, with headers of 17,000 and 33,000 on
source 1 carrying R between them at WINDOW 16,383. The request of 33,768 meets
the head of 1,000, which is not below it. Source 0 is absent from the
summary, and both of its entries are freed as stale after the compare.

``count_distances`` covers the other distances. With R unset and C at 1,000,
headers 32,769, 32,767, 16,384 and 16,383 above C are stale, a window drop, a
window drop and stored, and only the last one sets R. The walk then jumps to
50,251, which leaves R (17,383) 32,668 counts above C. Headers 17,482, 17,483 and
17,484 (32,767, 32,768 and 32,769 above C, all within WINDOW of R) are a
window drop that sets the span hold, then stale, then stale, and the two
stale ones move R. At C = 17,484 a header of 50,252 lies 32,768 above C and
32,768 from R, and it is a window drop. After a core reset, heads of 21,384,
37,767 and 37,769 are stored before the first compare, so the span does not
apply to them, and the first request is 5,000. The heads 16,384 and 32,767
above it are kept and built by their own requests later. The head 32,769
above it is below it and is freed as stale at its compare.

The distances 0, 1 and 65,535, and 16,383 and 16,384 with R set, were already
reached and are not repeated. The head test has no boundary at 16,383 or
16,384, so those two distances only have to be kept.

Commands, from the repository's root::

  python3 model/gen_cases.py --only count_half,count_distances
  signoff run signoff/evb_group.toml -j 2 --only lock,design,bench --out build/h-counts/bench-evb_group

Each scratch RTL got a copy of ``designs/evb_group.json`` and
``signoff/evb_group.toml`` under ``build/h-counts/NAME/``, which names the
changed file in place of the one under ``rtl/`` and runs the new cases alone
(``+test=count_half`` and ``+test=count_distances``)::

  signoff run build/h-counts/NAME/evb_group.toml -j 1 --only design,bench --out build/h-counts/NAME/bench

A second copy of each, with the twelve released plusarg entries in place of
the new ones, shows whether the released runs catch the same RTL.

Results on head's RTL
---------------------

.. list-table::
   :header-rows: 1

   * - d
     - Where
     - Case
     - Outcome expected by the model
     - Verdict
   * - 16,383
     - header, R unset
     - count_distances
     - stored, sets R
     - pass
   * - 16,384
     - header, R unset
     - count_distances
     - window drop, R stays unset
     - pass
   * - 16,384
     - head
     - count_distances
     - kept, built later
     - pass
   * - 32,767
     - header, R unset and R set
     - count_distances
     - window drop, and with R set the span hold is set
     - pass
   * - 32,767
     - head
     - count_distances
     - kept, built later
     - pass
   * - 32,768
     - header, R set, in the window of R
     - count_distances
     - stale, moves R
     - pass
   * - 32,768
     - header, R set, outside the window of R
     - count_distances
     - window drop
     - pass
   * - 32,768
     - head after the compare, late head as it is indexed, and first head at the compare
     - count_half
     - freed as stale, source absent, no fragment found later
     - pass
   * - 32,769
     - header, R unset and R set
     - count_distances
     - stale, moves R only when set
     - pass
   * - 32,769
     - head at the compare
     - count_distances
     - freed as stale
     - pass

The partition bench passes on head's RTL with the two cases in the stale run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        15 of 15 items passed, 24 s

The stale run now takes 11,059 cycles (``stale`` 6,693, ``count_half`` 2,351,
``count_distances`` 2,015). Run alone with the binary that the bench check
built, it takes 0.062 s against 0.038 s for ``stale`` alone (mean of five).
The whole bench check takes 24 s, most of it in the Verilator build.

Scratch RTLs
------------

Every scratch RTL fails a new case. Only six of the twelve fail a released
run.

.. list-table::
   :header-rows: 1

   * - Scratch RTL
     - Bug
     - Case that fails
     - First failing line
     - Released runs
   * - ``evb_walk.sv`` of e5caf69
     - a head exactly 32,768 from C is kept
     - count_half
     - ``ERROR cycle 463: register 01 reads 00000000, expected 00000010``, then ``count 1000: summary present 0001, expected 0000``
     - pass
   * - walk, ``behind()`` with ``distance <= 16'h8000``
     - head at 32,768 counted as below the request under compare
     - count_half
     - ``ERROR cycle 2215: count 33768: summary present 0001, expected 0000``
     - pass
   * - walk, ``behind()`` with ``distance < 16'h7FFF``
     - strict compare, head at 32,769 not below the request
     - count_distances
     - ``ERROR cycle 1810: register 01 reads 00000000, expected 00000080``
     - pass
   * - walk, head test on ``[13:0]``
     - one bit fewer, head at 16,384 freed
     - count_distances
     - ``ERROR cycle 1810: register 01 reads 00000090, expected 00000080``
     - pass
   * - walk, head freed from ``16'h7FFF`` above C
     - non-strict instead of strict compare, head at 32,767 freed
     - count_distances
     - ``ERROR cycle 1810: register 01 reads 000000a0, expected 00000080``
     - pass
   * - allocator, span test with ``past_compared < 16'h7FFF`` as its upper end
     - strict compare, header at 32,767 admitted
     - count_distances
     - ``ERROR cycle 275: walk_busy_event 33767 is no fragment still being appended and not yet compared``
     - pass
   * - allocator, stale test on ``[14:0]`` and bit 14
     - one bit fewer, header at 32,769 admitted
     - count_distances
     - ``ERROR cycle 258: walk_last is 1/33769, expected 0/0``
     - fail (window, span_harm)
   * - allocator, stale test with ``past_compared > 16'h8000``
     - strict compare, header at 32,768 admitted
     - count_distances
     - ``ERROR cycle 1009: register 0e reads 00000001, expected 00000000``
     - fail (span_unset)
   * - allocator, span applied only while R is set
     - header at 32,767 with R unset admitted
     - count_distances
     - ``ERROR cycle 275: walk_busy_event 33767 is no fragment still being appended and not yet compared``
     - fail (span_unset)
   * - allocator, span test with ``>= SPAN``
     - non-strict compare, header at 16,383 with R unset refused
     - count_distances
     - ``ERROR cycle 357: walk_last is 0/0, expected 1/17383``
     - fail (span_stall)
   * - allocator, SPAN of 16,384
     - header at 16,384 with R unset admitted
     - count_distances
     - ``ERROR cycle 308: walk_busy_event 17384 is no fragment still being appended and not yet compared``
     - fail (span_pair)
   * - allocator, stale verdict ahead of the window
     - header at 32,768 outside the window of R counted as stale
     - count_distances
     - ``ERROR cycle 1253: register 01 reads 00000efe, expected 00000fef``
     - fail (window, span_harm, csr, drops)

Parts two and three of ``count_half`` were also written alone into a scratch
folder and run on the RTL of e5caf69, so that each part is seen to fail
without the first one. Both fail: ``register 01 reads 00000000, expected
00000040`` (the late fragment on source 2 is kept) and ``register 01 reads
00000020, expected 00000030`` (both entries of source 0 are kept). Both pass
on head's RTL.

Notes
-----

The third part of ``count_half`` sets down an outcome that the specification
implied without stating it. When the first head lies exactly 32,768 from the
request, a fragment of the requested count in the second head entry is not
sent and is freed as stale. "Event counts" now says so in one sentence.

Not run: the top bench, gate-level simulation, coverage and mutants. The
scratch RTLs were run only with the two new cases and, in a second copy,
with the released runs.
