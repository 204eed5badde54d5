Span limit on the window base against the released cases
=========================================================

Question
--------

"Shilka-EVB specification", section "Known limitations", lists the creep of
the window base R: every in-window header above R moves it, so a run of
corrupted headers, each within WINDOW of the one before, carries R more than
half the count space from the next count to build. A span limit on R,
measured from the last count that the partition has compared for a walk
request, would close it. The limit was to be built as a functional ECO on
release 1.1's routed partition, with the released benches and their inputs
passing unchanged on the changed design. This run asks, before any RTL is
written, whether any released case exercises such a rule.

Method
------

``model/span_probe.py`` applies a span limit to the reference model inside
its own process, writes every partition case and every top run again from
the unchanged generators (``model/gen_cases.py``, ``model/gen_top_cases.py``)
into ``build/span_probe``, and compares the files with ``tests/cases`` record
for record. Two outcomes were tried for a header that lies more than the span
above the last compared count: ``window`` takes it as outside the window (a
window drop that leaves R where it is), ``keep`` judges its fragment as before
and only leaves R alone. Commands, each from the repository's root, with
``tests/cases`` and the generators as released in 1.1::

  python3 model/span_probe.py --span none
  python3 model/span_probe.py --span 16382
  python3 model/span_probe.py --span 16382 --rule keep
  python3 model/span_probe.py --span 31743

16,382 is a span that WINDOW's largest value allows: R at most 16,382
above the last compared count and a window of 16,383 around it stay less
than half the count space (32,768) above that count, with two counts to
spare for requests that are accepted but not yet compared. 31,743 is the
same bound at WINDOW's reset value of 1,024. It is wider than any span that
allows for a WINDOW write, and is there to show that no span escapes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Span, rule
     - Exit
     - Fates changed
     - Files that differ
     - First differing record of ``evb_group/window.txt``
   * - none
     - 0
     - 0
     - 0 of 42
     -
   * - 16,382, window
     - 1
     - 24
     - 1 (58 records)
     - 2,014: header 18,233 is a window drop, released a space drop
   * - 16,382, keep
     - 1
     - 23
     - 1 (57 records)
     - 2,017: ``walk_last_event`` 17,233, released 18,233
   * - 31,743, window
     - 1
     - 9
     - 1 (28 records)
     - 2,074: header 33,233 is a window drop, released a space drop

With no span the generators reproduce all 12 partition cases and all 30 top
files exactly, so the comparison starts from the released inputs. With a
span, only the partition case ``window`` changes, and only in its creep
section, trace ``window_creep`` ("Protocol models", section
"Window base creeps"). No top run has a header beyond either span.

The released case needs no rule to decide this. Its creep section stores one
fragment, fills the store and then sends 40 headers on source 2, each 1,000
counts above the one before, from 2,233 to 41,233, while the last compared
count stays at 1,124. After each header it checks ``walk_last_event``, which
is R, exactly (an ``L`` record). Record 2,081 expects R = 34,233, which is
33,109 counts above 1,124 and so more than half the count space from the next
count to build, and the checkpoint after the last header reads WINDOW_BASE as
0x0001a111 (R = 41,233). The released case thus asserts the creep itself:
any rule that closes it gives another R at record 2,081 at the latest, and
the released partition bench then fails that record.

Decision
--------

The span limit is not built. It would change what a released partition case
checks, and the released benches and their inputs must pass unchanged on a
changed design. The RTL, the reference model, the specification, the
constraints and the flow are as released in 1.1 (commit ``2f718a0``), and
the creep stays under "Known limitations". The limit needs a release of the
partition's bench inputs whose trace ``window_creep`` expects it; the
generator then writes the new outcomes and ``walk_last_event`` values from
the reference model once the model has the rule, and the expectations in the
creep loop of ``case_window`` (space and stale drops) become window drops
beyond the span.
