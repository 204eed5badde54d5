Protocol models
===============

The page allocator and the walk protocol decide which fragment owns which page
and which lines go into which event, so we model-checked them in Murphi before
writing their RTL. There are two models in ``model/protocol``, both run with
rumur. ``evb_messages.m`` treats every step of the protocol as one atomic
message or action and lets them interleave freely. ``evb_alloc_pipeline.m``
steps the allocator and walk engine of one partition cycle by cycle, with the
tables that the plan places in flops and macros. Each model holds the protocol
as we proposed it, except that the message model judges headers by the span
rule that release 1.2 adopted for the window base. Constants at the top of each
file switch single rules back to those of the first version of the interface,
which the models rejected, and each such variant gives a counterexample (see
Findings). The interface adopted most of the proposals, some in another form,
and Findings says where it differs from the models.

Both models are small on purpose. Requests collide at two sources, two or three
pages and a few counts, and a larger model mainly costs run time.

Message model
-------------

The message model contains one partition with two sources, the walk sequencer,
the spill gate and a checker at the top merge.

* A source port sends a header and a fragment of one line or of three lines.
  The header's count lies from WINDOW below the window base R to SPAN + 1
  above it, or, while R is unset, from SPAN below to SPAN + 1 above the next
  count to build. It is judged by the window, the span and the span hold
  exactly as "Interfaces and registers", section "Span limit on the window
  base", states them. Admission is all or nothing: the header must be in the
  window and above the last count compared, the source's index queue must
  have a free entry, and the free pages less the pages promised to fragments
  still arriving must cover the fragment.
* Lines are appended one at a time. A page is taken from the free list (lowest
  free page first) when the line that starts it is written, and the link table
  chains the pages. The index entry is written after the last line.
* The sequencer follows the interface: it starts at the lowest count admitted
  after reset, follows the walk end from the fall of the spill gate to its
  next rise, holds a count while a fragment of that count or a lower one is
  still arriving, and may give up after a time-out at any moment.
* A second partition is reduced to its window base. While this partition has
  seen no header, that base can start the walk and rise one count at a time
  inside its own span, so requests are compared while R is unset. It stops
  rising when this partition sets R, and drops out once R reaches it. The walk
  end is the modulo maximum of the two, so the walk can pass R, by less than
  the span.
* The partition holds one request in progress and one waiting, sends one
  summary per request and then the lines of the present fragments in source
  order, and frees each page with its last line. The waiting request may be
  compared while the lines of the one in progress are still being sent.
* The spill gate rises and falls at any time, so appends of the next spill
  overlap the walk.

Counts are stored relative to the next count to build, and the partition
compares them modulo a 16-count space with the interface's rule (a is below b
when (b - a) mod 16 lies between 1 and 7). One state therefore stands for
every rotation of the count space, and the wrap is covered. The stored values
are the true, unwrapped counts, so the checks can tell when the modulo compare
picks the wrong event.

The 16-count space is the interface's 65,536 counts scaled down by 4,096, and
the span rule scales with it. A count c is at or below the last compared count
C when d = (c - C) mod 16 is 0 or at least 8, and a header with d from 4 to 7
is beyond the span, so SPAN is 3 as 16,383 is 2^14 - 1 at full size. WINDOW
may be 1 to 3, and SPAN + WINDOW is at most 6, one less than half the space,
as 32,766 is one less than 32,767 at full size. A head at or below C, or below
the request waiting for its compare, is freed as stale, as the walk engine
does.

This is the smallest count space in which requests and headers collide as they
do at full size. When the request in progress has ended, the next request can
arrive while the waiting one has not been compared, so two requests can wait
at one and two counts above C. At full size a header of either count is
admitted and meets its request. That needs SPAN of at least 2, and SPAN 3
leaves the next count to build inside the span as well. In 8 counts SPAN would be 1,
and a header two above C would be refused for the span. With WINDOW 1, below
SPAN as the reset value 1,024 is, only the span hold lets R rejoin headers
that ran ahead of the walk. WINDOW 3 puts SPAN + WINDOW at its bound.

The checks are:

* every page is free or in the chain of exactly one fragment that is arriving,
  queued or being read, and the promised pages never exceed the free ones;
* every queued fragment is whole, and every line that the top receives is the
  stored line of the fragment that the summary names, in source order and in
  stored order, with ``walk_line_last`` on the last line of the request only;
* summaries arrive in count order, one per request, and the lines of two
  requests never interleave;
* a fragment is freed as stale only after its count has been walked, and no
  fragment of another lap is taken;
* every count in play lies within half the count space of the next count to
  build;
* once a request has been compared, R and every admitted count lie at most
  SPAN above C;
* in the stream configuration, where the sources send one stream of headers,
  each 0 to WINDOW above the one before, no header of the stream that lies 1
  to SPAN above C is refused, which is what the span hold is for;
* a message that the receiving state does not expect (a line without a
  summary, a summary with no room at the top) is an error;
* from every reachable state the store can drain, with all pages free and no
  request held (a rumur ``liveness`` property).

Rumur's own deadlock check is on as well, but it cannot fire here because the
spill gate and the sources can always act. The liveness property carries the
deadlock check instead.

Pipeline model
--------------

The pipeline model has one rule per core cycle, and its parameters are that
cycle's inputs: a header completing on each source port (count now or next,
one line or three), a line leaving each packer, a walk request and
``walk_line_ready``. It holds these tables and registers:

* the free bitmap and the find-first result registered from it every cycle;
* the link table and the store;
* each source's first and tail page while it appends;
* each source's index queue in the index macro (three entries) and the first two
  entries in head flops, refilled from the macro;
* the append/walk slot toggle. Even cycles append one line (round robin among
  sources with a full line buffer) and write one index entry, and odd cycles
  read one line and refill one head flop;
* the walk engine with a request in progress and one waiting, a stale chain
  that is freed one page a cycle, and a two-entry output towards the top.

It checks the same ownership, data and order properties as the message model,
and also:

* a page is never freed and taken in the same cycle, and a page taken from
  the registered find-first is free (the register lags an allocation by one
  cycle, which the walk slot covers);
* the head flops always equal the first entries of the index macro;
* the compare never misses an indexed fragment that is the first of its count.

Counts run from 0 to 2 without wrap, because the message model covers the
modulo compare. The pipeline model has no window base either, so the span rule
of release 1.2 is checked in the message model alone. The allocator's verdict
judges a header against the last compared count as it stands in the verdict
cycle, which the message model covers by taking a header and a compare in
either order.

What the models leave out
-------------------------

* One partition with its store. The other three partitions receive the same
  requests, and their busy counts reach the sequencer in the same way. Only
  one other window base is kept, and it never leaves this partition's R more
  than SPAN behind the walk, so a partition left behind ("Shilka-EVB
  specification", section "Known limitations") is not modelled.
* Before the first compare after a core reset, every count seen lies within
  SPAN of every other. Without this limit the model finds the creep before
  the first compare at once (``first_spill`` in Findings).
* WINDOW is fixed in each run. One run over WINDOW 1 to 3 had not finished
  after four minutes on two threads, so WINDOW 1 and WINDOW 3 run apart.
  The stream check has a configuration of its own, whose sources send only
  headers of the stream, because a ghost of the stream in the free model had
  not finished after two and a half minutes on two threads.
* Byte-level source ports, the header parser, the two line buffers of each
  packer, fragments over 255 lines, and the discard at one byte per cycle. A
  dropped fragment takes no time.
* The merge, framer, CRC, event FIFO, output stage and register port.
  ``WALK_DELAY`` is any delay and ``WALK_TIMEOUT`` any time-out.
* Resets other than the start state.
* The message model runs with two pages. With three pages it ran past five
  minutes (more than 12 million states at the limit) and was cut down.
* The pipeline model has no liveness property. Rumur explored its 1.1 million
  states in about a minute but had not proved the liveness constraints after
  five minutes. It also compares the next request only after the lines of the
  previous one have left the partition, so it does not show early summaries,
  and it does not check walk latency or rates. The partition testbench
  measures those.

Running
-------

``make model`` generates each verifier under ``build/model``, compiles it with
``gcc -O2 -mcx16`` and runs it with four threads. It then builds and runs the
two configurations of the message model in ``MODEL_SETTINGS`` of
``model/protocol/model.mk``, ``window_largest`` (WINDOW 3) and ``stream``
(``STEADY_STREAM``). A run that finds an error or lasts more than five minutes
fails. ``make model-as-written`` builds each variant of ``MODEL_AS_WRITTEN``,
with one constant switched back to the rule of the first version of the
interface, or with the span rule broken (``first_spill``, ``hold``), and fails
unless every variant gives a counterexample. Neither target runs in CI.

.. list-table:: ``make model`` with rumur 2025.02.02
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``evb_messages``
     - 2 sources, 2 pages of 2 lines, queue depth 2, 16 counts, SPAN 3, WINDOW 1, one other window base
     - 1,194,353
     - 18,462,298
     - 87 s
   * - ``evb_messages``, ``window_largest``
     - the same with WINDOW 3
     - 1,499,739
     - 29,233,047
     - 135 s
   * - ``evb_messages``, ``stream``
     - the same with WINDOW 1, headers of one steady stream only
     - 1,547,135
     - 12,518,625
     - 83 s
   * - ``evb_alloc_pipeline``
     - 2 sources, 3 pages of 2 lines, queue depth 3 with 2 head flops, counts 0 to 2
     - 1,139,493
     - 17,969,628
     - 76 s

Every run reports ``No error found``, and the three runs of the message model
prove its liveness property in every state. The whole target took 6 minutes
51 seconds, compiles included. The message model of the first proposal, with
SPAN_LIMIT 1 and headers within two of R, explored 254,988 states in 11 s.
The ten variants of ``make model-as-written`` each fail within 2 s of
checking (``hold`` after 199,605 states, the others after at most 29,966),
and the target took 71 s, most of it compiling.

Findings
--------

Each finding below is a flaw in the first version of the interface. Each
names its variant and the change that we proposed, which is what the models
check, and then what the interface now says and which bench run covers the
counterexample.

**Stale against a waiting request** (``stale``). The plan frees a head that is
stale "against the last requested count". If that count is the waiting request,
the fragment needed by the request in progress is freed. Trace: source 0 stores
a three-line fragment of count c. Source 1 sends a header of count c + 1, which
is dropped for lack of space but moves R. The gate falls, the sequencer sends c
and c + 1, and the partition accepts both. The head of count c lies below the
last accepted count c + 1 and is freed before request c is compared, so event
c is built without it. Proposed: a head is stale when its count lies below the
request being compared, or below the last count compared. A waiting request
never makes a head stale.

Adopted, with a head at the last count compared also stale, so a duplicate of
that count is stale at once and freed when the background release reaches it.
The message model now frees such a head too, and one exactly half the count
space from that count. The partition bench covers it in run stale
(``stale_vs_waiting``).

**Fragment still arriving when its count is walked** (``late``). After a
time-out on count c, the fragment of count c keeps ``walk_busy_event`` at c, so
every later count waits a full ``WALK_TIMEOUT`` too. If it arrives slowly
enough for the walk to move half the count space on, its count reads as above
the walk, and it is sent a lap later with the wrong event. Trace: source 0
starts a three-line fragment of count c and stores two lines. The gate falls,
the sequencer times out on c, the request is compared, and the sequencer times
out again on c + 1 on the same fragment. Proposed: when a request is compared,
a fragment of that count or a lower one that is still arriving is marked late.
It drops out of ``walk_busy_*`` and is freed as stale, with the stale flag and
counter, as soon as its last line is stored, so it never enters the queue.
A header whose count is at or below the last count compared is not admitted
and counts as stale.

Adopted, with one change. The late fragment leaves ``walk_busy_*`` within two
cycles of the compare, and a late header is dropped as stale, as proposed. The
RTL does not mark the fragment, however. It is indexed as usual and freed as
stale when it reaches the head of its queue, judged by its count. This differs
from the model only if the fragment completes after the walk has moved on by
half the count space (see "Shilka-EVB specification", section "Known
limitations"). The partition bench covers it in run stale
(``late_header_dropped`` and ``busy_straggler``), and the top bench in run
stale (a fragment that holds the walk until ``WALK_TIMEOUT`` and is found stale
afterwards).

**Window base creeps** (``span``). The window is measured from R, and every
in-window header moves R, including dropped ones. A run of headers, each within
WINDOW of the one before, moves R any distance from the walk. Once more than
32,767 counts separate R or a queued fragment from the next count to build,
the modulo compare frees fragments before their event, keeps others for a lap,
and makes "the lowest count admitted" ambiguous. With the default WINDOW of
1,024, 33 headers are enough. Trace: source 0 stores count c, then source 1
sends one-line headers c + 1, c + 2 and onward, each dropped for a full queue
or store but moving R, until R lies half the count space from the walk.
Proposed: a header is also outside the window, and moves nothing, when its
count lies more than SPAN_LIMIT above the walk base. The walk base is the
count after the last request that the partition accepted or, before the first
request after a reset, the lowest count admitted. SPAN_LIMIT + WINDOW must
stay below 32,768 less the requests that can be outstanding, for example
SPAN_LIMIT = 32,763 - WINDOW. The model checks the rule with SPAN_LIMIT 1 and
WINDOW 1 in its 16-count space.

Not adopted in release 1.1. WINDOW is limited to 14 bits (16,383), which keeps
two counts in the window of one R within half the count space but does not
stop the creep. The specification lists it under "Known limitations". The
partition bench of release 1.1 drives this trace in run window
(``window_creep``) and checks the behavior as built against the reference
model, which has no span limit either.

Adopted in release 1.2 in another form ("Interfaces and registers", section
"Span limit on the window base"). The span is SPAN = 16,383 counts from the
last count compared, not from the count after the last request accepted, and
it applies only once a request has been compared, so no span is measured from
the lowest count admitted before that. SPAN + WINDOW stays at most 32,767 at
every WINDOW, with no margin for requests outstanding, because a request that
is waiting can only raise the last compared count. Release 1.2 also adds what
the proposal did not have. A span hold lets R rejoin the headers after the walk
has fallen more than the span behind them, and once a request has been
compared, a header at or below it no longer sets an unset R. The model first
checked the proposal with SPAN_LIMIT 1 and WINDOW 1 in its 16-count space, and
now checks the rule of release 1.2, the hold included (``SPAN_ADOPTED``, see
"Span rule of release 1.2" below). The partition bench of release 1.2 drives
the same trace from its own copy of the case window, whose expected results
come from the reference model with the span limit (see "Counterexamples and
tests").

**Summaries without a bound** (``ahead``). Summaries have no handshake, and the
interface lets a partition accept a request whenever a slot is free. A
partition can then send a third summary while the top still holds two events
open. Trace: requests c and c + 1 are accepted and compared, c has no
fragment, and c + 2 is accepted and compared before the top closes event c.
Proposed: the interface states that the sequencer has at most two requests
outstanding, counted from the request to the end of its event at the framer
(the plan's "one event ahead"), so the top needs room for two summaries per
partition.

Adopted. The top keeps at most two requests outstanding and queues two
summaries per partition. No run is aimed at this trace. The top bench, run
frames, holds ``evt_ready`` low long enough to fill the event FIFO while the
next spill arrives, where a lost summary would show as a wrong or missing
event, but it does not count the requests outstanding.

**Late header claim** (``claim``). The collision table says that a header of
count c arriving while c is requested can happen only after a time-out. The
busy report reaches the sequencer through registers, and the request then
travels to the partition, so a header admitted in between is missed without any
time-out and is freed as stale with ``TIMEOUT_COUNT`` unchanged. Trace: source 1
stores count c, the gate falls, and the sequencer sends c. Source 0's header of
count c is admitted before the partition compares c, so the fragment is absent
from event c and becomes stale. Proposed text: "A header of count c admitted
after the sequencer has decided to request c gives a stale fragment. This occurs
within N cycles before the compare, or at any time after a time-out." N is set
by the top's pipeline.

Corrected. The collision table now gives the case after a time-out, or for a
header admitted in the last three cycles before the request reaches the
partition. The partition bench, run stale, covers a header that arrives while
its count is requested. The top bench has no run that sweeps a header across
the request (``header_meets_request`` below).

**Two headers in one cycle** (``admit``, pipeline). Both headers are checked
against the same free-page count. Trace: with three pages free, both sources
complete a three-line header (two pages each) in cycle 0, and both are
admitted against three pages. Proposed, for the table of requests that meet:
"Two headers admitted in one cycle are checked in source order, each against
the free pages less the pages promised to fragments still arriving and to lower
sources in that cycle." The admission rule needs the same words, because a page
promised to a fragment still arriving is on the free list until its line is
written.

Resolved another way. A partition judges one header at a time, at most one in
every two cycles, picking round robin among the complete headers, and judges
each against what the earlier ones took. The interface states this and leaves
the order among headers that complete together free. The admission rule names
the pages promised to fragments still arriving. The partition bench covers it
in run store and run drops (``admit_same_cycle``).

**Page taken outside the append slot** (``alloc``, pipeline). The find-first
result is registered, so it still names a page for one cycle after that page is
taken. If the first page of a fragment were taken at admission, two headers in
one cycle, or a header in the cycle after an append, would take the same page.
Trace: both sources admit a one-line fragment in cycle 0 and both take page 0.
Proposed: "A page is taken from the free list only in an append slot, when the
line that starts it is written." At most one page is then taken in every two
cycles, and a freed page can be taken from the second cycle after it is freed,
as the collision table states.

Adopted in the RTL, which takes pages only in append slots. The interface
needs no words for it beyond the collision table. The partition bench covers
it in run store (``alloc_one_per_slot``).

**Entry not yet in the head flops** (``waits``, pipeline). The compare reads only
the head flops, and a new entry reaches them by a refill in the next walk slot.
A request compared in between misses a fragment that the interface counts as
indexed. Trace: source 1's one-line fragment of count 0 has its entry written
in cycle 2, request 0 is registered in cycle 2 and compared in cycle 3, and the
refill happens in cycle 3 as well. Source 1 is reported absent, and the
fragment later becomes stale. Proposed: "A request whose compare finds an index
entry that is not yet in the head flops waits for its refill." This stall
counts against the six-cycle walk latency, and the partition testbench must
measure it with four sources refilling.

Resolved another way, by a write bypass instead of a wait. An entry that is
next in its queue, with nothing ahead of it in the macro, goes straight into
the first head flop, or the second when the first is taken, in the cycle it is
written, so the compare never waits for its refill. The collision table states
this. The partition bench covers it in run dr6 (``index_then_request``), and
its run workload measures a worst walk latency of 5 cycles.

With the proposals in place, neither model finds a page with two owners, also
where a page is freed and another is taken in the same cycle.

**Span rule of release 1.2** (``first_spill``, ``hold``). This is no flaw of
the first interface but the check of the rule that release 1.2 adopted. The
message model finds no error with it. No page has two owners, every event is
whole and in count order, every count in play stays within half the count
space, R and every admitted count stay at most SPAN above C once a request has
been compared, the store always drains, and no header of a steady stream is
refused inside the span. The run at WINDOW 1 explores 1,194,353 states,
the one at WINDOW 3 1,499,739 and the stream configuration 1,547,135 (see
Running). Headers that meet a compare are taken in either order, which covers
the collision "Header near the span and a walk request compared at about the
same time" of "Interfaces and registers".

The run rests on one limit on the headers. Before the first compare after a
core reset, every count seen lies within SPAN of every other. Lifting it
(``first_spill``) gives the creep before the first compare that "Shilka-EVB
specification", section "Known limitations", lists first. Trace: the other
partition's window base starts the walk at count c, this partition's first
header, c + 4, is stored and sets R, and request c is compared. R then lies 4
above C, beyond the span, and the compare leaves it there. At full size a
first header of 20,000 with the walk at 1,000 does the same, and the
partition bench drives it in run window (``span_first``).

The variant ``hold`` breaks the rule so that the span hold is never set, and
the stream configuration fails with it. Trace: a three-line fragment of count
c arrives slowly, and stream headers c + 1 to c + 3 are dropped for space and
carry R to c + 3. The sequencer times out on c and c + 1, and request c is
compared, so header c + 4 lies beyond the span inside the window of R.
Requests c + 1 and c + 2 are compared. Header c + 5 then lies 3 above C and 2
above R, where only the hold takes it. At full size this is the trace of
``span_stall``, which fails on RTL whose hold is never set.

Decisions left open by the specification
----------------------------------------

We had to decide the following while writing the models. The interface and
the specification now state each of them, and where the RTL chose otherwise,
the item says what was built.

* Admission promises pages: "enough free pages" means the pages on the free
  list less those promised to admitted fragments that are still arriving. As
  built, ``FREE_PAGES`` shows the pages neither in use nor reserved, not the
  free list.
* A header dropped for lack of space or a full queue moves R. As built, so
  does one dropped for its length or as stale. Release 1.1 builds no span
  rule. Release 1.2 adds the span limit and the span hold, and from release
  1.2 a stale header no longer sets an unset R once a request has been
  compared.
* After a reset, no walk starts until a fragment has been admitted. If the gate
  rises before that, the walk end E stays unknown until the next fall.
* E is frozen at R when the gate rises. The walk then ends when it has passed E.
* The waiting request is compared against the first entry of each source that
  the request in progress has not taken, so its summary can come early. As
  built, it is compared once the last line of the request in progress has been
  read from the store.
* A stale chain is freed one page a cycle, following the link table. In the
  pipeline model the compare waits while a chain is being freed, and a stale
  first head costs one cycle before the compare. As built, the compare takes
  the second head when the first is stale, and the chain is freed in the
  background whenever the walk does not use the link table. The partition
  bench checks the latency behind duplicated counts in run workload and run
  dr6.
* Index writes go in append-slot cycles and refills in walk-slot cycles, with
  the lowest source first for both. With four sources a refill can wait up to
  four walk slots. As built, it is the other way round: writes use the walk
  cycles and refills the append cycles. A source whose first head is empty is
  refilled first, then the lowest source, and the write bypass means that a
  compare never waits for the refill of a fresh entry.
* The walk reads a line only when the output has room for it, so no line is
  read twice and a page can be freed in the cycle that reads its last line. As
  built, reads are issued against three credits.
* The next page of a chain is read from the link table before the current page
  is freed.
* The top holds two summaries per partition.

Counterexamples and tests
-------------------------

Each counterexample became a directed test, except two that no run carries
yet. The partition tests drive ``evb_group`` directly, and the top tests drive
``shilka_evb``. The cases that the review of the span limit asked for are
listed in "Design review", rows S-1 to S-17.

.. list-table::
   :header-rows: 1

   * - Test
     - Covered by
     - Stimulus
     - Expected
   * - ``stale_vs_waiting``
     - partition bench, run stale
     - Source 0 holds a stale head of count c - 1 and then a fragment of count
       c. Send requests c and c + 1 back to back, so that both are registered
       while the head of count c loads.
     - The summary of c shows source 0 present and its lines follow.
       ``STALE_COUNT`` rises by one only.
   * - ``busy_straggler``
     - partition bench, run stale, and top bench, run stale
     - A source starts a long fragment of count c and stops sending
       mid-fragment while count c is requested (at the top, after
       ``WALK_TIMEOUT``).
     - The fragment leaves ``walk_busy_*``, is absent from event c, and is
       freed as stale once it is complete. At the top ``TIMEOUT_COUNT`` rises
       by one.
   * - ``late_header_dropped``
     - partition bench, run stale
     - After request c has been compared, a source sends a header of count c.
     - Not admitted, and ``FREE_PAGES`` is unchanged. The stale flag and
       counter of that source are set.
   * - ``window_creep``
     - partition bench, run window (release 1.1's case and release 1.2's own
       copy)
     - Store one fragment of count c. Then fill the store and send 40 headers
       on another source, each 1,000 above the one before. In the case, c is
       1,201, the store is filled up to count 1,233 (R = 1,233), the last
       compared count is 1,124, and the headers run from 2,233 to 41,233.
     - The headers are dropped as the reference model says. In release 1.1 R
       follows them, since no span limit is built. In release 1.2 R follows
       them up to 17,233 (16,109 above the last compared count), and the
       header of 18,233 and every later one is a window drop that leaves R at
       17,233. Event c, requested by the bench, is built with its fragment.
   * - ``summary_backlog``
     - none (top bench, run frames, comes nearest)
     - Hold ``evt_ready`` low while the sequencer walks many empty and
       one-line events.
     - No partition sees a third request while two events are open at the
       framer, and no summary is lost.
   * - ``header_meets_request``
     - none (partition bench, run stale, covers the partition's side)
     - Complete a header of count c in each cycle from eight cycles before to
       two cycles after the request of c leaves the sequencer.
     - The fragment is in event c, or stale with ``TIMEOUT_COUNT`` unchanged
       only within the last three cycles before the request reaches the
       partition.
   * - ``admit_same_cycle``
     - partition bench, run store and run drops
     - Leave two free pages, then complete headers needing two pages each on
       two sources in the same cycle.
     - Either one is admitted and the other is dropped with its drop flag.
       Every event carries the stored lines.
   * - ``alloc_one_per_slot``
     - partition bench, run store
     - With the store nearly empty, complete one-line headers on all four
       sources in one cycle, on both slot parities.
     - Every event carries the stored lines of its own fragments, and
       ``FREE_PAGES`` returns to PAGES after the walk.
   * - ``index_then_request``
     - partition bench, run dr6
     - Register the request of count c right after the index entry of c is
       written, with other sources refilling at the same time.
     - Source present in the summary of c, within the walk latency bound.
   * - ``span_first``
     - partition bench, run window
     - After the power-up reset, request 1,000 is sent, and this partition's
       first header, 20,000, arrives before it is compared. Then headers
       1,001, 17,000, 19,000, 20,001 and 17,500, the request of 20,000,
       header 30,000 and header 31,500.
     - 20,000 is stored, and R stays 19,000 above C after the compare. The
       five headers are window drops, and 20,001 sets the span hold. Event
       20,000 is built with its fragment with the hold still set. Header
       30,000 is taken by the hold alone, moves R and clears the hold, so
       31,500 is a window drop.
   * - ``span_stall``
     - partition bench, run window
     - Request 999 is compared and the walk stalls. One-line fragments of
       1,000 to 1,063 fill the store, and headers dropped for space carry R to
       17,382. Headers beyond the span follow while the walk resumes.
     - Header 18,382 is a window drop that sets the span hold. Header 21,382
       on another source, 4,000 above R, is stored once request 4,999 is
       compared, and R rejoins the stream.
