Interfaces and registers
========================

Shilka-EVB collects fragments from 16 front-end links during a beam spill and,
between spills, sends merged events out on a 32-bit stream. This document gives
everything that is visible at the ports of the top (``shilka_evb``) and of the
source-group partition (``evb_group``), the register map, and the outcome of
every case where two requests meet on one address or resource. A testbench can
be written from this document alone.

All timing is stated in cycles of the clock that owns the port. A transfer on a
valid/ready pair happens at a rising clock edge where both are high. Once a
sender raises valid it keeps valid and data stable until the transfer. Ready
may change at any time.

Fragments on a source link
--------------------------

A front end sends one byte per transfer on its 8-bit link. A fragment is a
4-byte header followed by the payload. The header is sent most significant byte
first.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:16
     - event count (16 bits, wraps from 65,535 to 0)
   * - 15:0
     - payload length in bytes (0 to 65,535)

The next fragment's header follows the last payload byte. A front end may pause
(drop ``src_valid``) anywhere, but while ``spill_gate`` is low it must never
pause for 16 or more consecutive core cycles inside a fragment. The source port
uses such an idle gap to find a fragment boundary after a core reset (see
Resets). The block sees ``spill_gate`` one cycle late, as ``spill_open``, so a
front end should also avoid such a pause in the cycle after the gate falls.

Stored lines
------------

A fragment is stored as 64-bit lines. Byte k of the fragment (header bytes are
bytes 0 to 3, payload byte i is byte 4 + i) goes to line k / 8 at bits
63 - 8 (k mod 8) down to 56 - 8 (k mod 8). The first byte is therefore the most
significant byte of the first line, and the header word sits in bits 63:32 of
line 0. A fragment of L payload bytes takes ceil((4 + L) / 8) lines, and the
unused bytes of its last line are zero.

A fragment is admitted only if it takes at most 255 lines, which is a payload
of at most 2,036 bytes.

For example, a fragment with event count 0x0102 and the 5-byte payload
AA BB CC DD EE is stored as two lines: 0x0102_0005_AABB_CCDD and
0xEE00_0000_0000_0000.

Events on the output
--------------------

Each event is a sequence of 32-bit words on ``evt_data``. A line is sent as
two words, bits 63:32 first. While ``evt_valid`` is low, ``evt_data`` and
``evt_last`` keep the values of the last word sent (0 after an output reset),
so the pins do not toggle between words.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bits 31:16 event count, bits 15:0 source-present mask (bit s - 1 for source s)
   * - 1
     - event length in words, including words 0 and 1 and the CRC word
   * - 2 ...
     - the stored lines of every present fragment, sources 1 to 16 in order, two words a line
   * - last
     - CRC-32, with ``evt_last`` high

The event length is 3 + 2 N, where N is the total number of stored lines, so
it is always odd. An event in which no source has a fragment is still sent, as
three words with a mask of zero and a length of 3.

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion) over the bytes of every word before the CRC
word, each word taken most significant byte first. It equals ``zlib.crc32``
of that byte string. The receiver finds each fragment's own byte length in its
header word, so the padding bytes can be dropped downstream.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 103 MHz
   * - ``out_clk``
     - in
     - 1
     -
     - output clock, 125 MHz, asynchronous to the core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 20 MHz, asynchronous to both
   * - ``core_rst_n``, ``out_rst_n``, ``reg_rst_n``
     - in
     - 1 each
     -
     - active-low resets, asserted asynchronously
   * - ``src_valid``
     - in
     - 16
     - core
     - bit s - 1 belongs to source s
   * - ``src_data``
     - in
     - 128
     - core
     - byte of source s in bits 8s - 1 to 8s - 8
   * - ``src_ready``
     - out
     - 16
     - core
     - bit s - 1 belongs to source s
   * - ``spill_gate``
     - in
     - 1
     - core
     - high during a spill
   * - ``evt_valid``, ``evt_data``, ``evt_last``
     - out
     - 1, 32, 1
     - out
     - event words, ``evt_last`` on the CRC word or on the filler word of an event cut by a core reset
   * - ``evt_ready``
     - in
     - 1
     - out
     - receiver can take a word
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - reg
     - register request and its direction (1 writes)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - reg
     - address and write data, stable while ``reg_req`` is high
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     -
     - scan chains (see Scan)

Sources 1 to 4 belong to partition ``u_group0``, 5 to 8 to ``u_group1``, 9 to 12
to ``u_group2`` and 13 to 16 to ``u_group3``.

Spill gate and the walk
-----------------------

``spill_gate`` is registered once at the top and reaches every partition as
``spill_open``. While it is high the block stores fragments and builds no
events of the current spill. When it falls, the walk sequencer waits
WALK_DELAY core cycles and then requests event counts one after the other,
from the first count not yet built up to the walk end count E. E follows the
latest in-window header count that any partition has received (its
``walk_last_event``), compared modulo 65,536 (see Event counts), and it stops
following at the next rise of ``spill_gate``. Headers that arrive after the
gate has fallen therefore extend the current walk. When the walk has reached E
and the gate has risen again, the walk ends. A next count is requested while
it is at or below E by the test of "Event counts", so one exactly 32,768 below
E is walked. The next fall of the gate
continues from the first count not yet built. WALK_DELAY always runs out once
started; a rise of the gate during it only freezes E. While no partition has
admitted a fragment since the core reset, the next count is unknown and no
walk starts. Two ``walk_last_event`` values exactly 32,768 apart have no modulo
maximum, and which of them E takes is not defined. This needs a partition whose
window base lies outside the span of the walk ("Shilka-EVB specification",
section "Known limitations").

The sequencer requests count c only when no partition reports a fragment of
count c or below still being appended (``walk_busy_*``), or when WALK_TIMEOUT
core cycles have passed since it began to wait for c. After a core reset the
first walk starts at the lowest count that any partition has reported on
``walk_busy_event`` since the reset, which is the lowest count admitted.
Every count from the start to E produces one event, also where no source has a
fragment.

Fragments of the next spill carry later counts and stay in their queues while
the walk of the previous spill goes on, so appends and the walk overlap. A
fragment whose count has already been walked when it reaches the head of its
queue is stale: it is freed, never sent, and the source's stale flag and
counter are set.

From release 1.2 the walk must keep within the span of the headers (section
"Span limit on the window base"). When the last header of a spill arrives, the
walk must have compared the count before the first header of the previous
spill. Two spills in a row that together span at most 16,383 counts then lose
no header to the span. Anything that holds the walk back can break this
requirement, such as WALK_ENABLE at 0, ``evt_ready`` held low, a long
WALK_TIMEOUT, or spills that follow one another faster than their walks. So
can the last counts of a spill when they arrive after the next rise of the gate
or are never sent, because the walk of that spill then ends below them. When
the requirement fails, headers beyond the span are window drops until the walk
comes within the span of them, and the span hold then lets R rejoin the
headers. Software should watch the window bits of FLAGS and DROP_COUNT as well
as WINDOW_BASE.

Event counts
------------

Counts are compared modulo 65,536. Count a is below count b when
(b - a) mod 65,536 lies between 1 and 32,767. Count c is at or below count C
when it is not above it, that is when (c - C) mod 65,536 is 0 or at least
32,768. At a distance of exactly 32,768 neither count is below the other, and
a count at that distance is taken as at or below C. This is the test for a header at or
below the last compared count, and in logic it is bit 15 of the 16-bit
difference c - C, or a zero difference.

Each partition keeps a window base R, the latest in-window header count that
it has received on any of its sources, including headers dropped for lack of
space. A header with count c is in the window when the distance between c and
R, taken modulo 65,536 in whichever direction is shorter, is at most WINDOW.
An in-window header whose count is above R moves R to c. A header outside the
window is consumed and dropped, and sets the source's window flag and drop
counter. After a core reset R is unset and the first header on any source sets
it.

Span limit on the window base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the window also ends SPAN = 16,383 counts above the last count
C that the partition has compared for a walk request. For a header of count c
the distance is d = (c - C) mod 65,536. Once the partition has compared a
request since the core reset, a header with d from 16,384 to 32,767 is outside
the window, wherever R stands and whether or not R is set. Such a header is a
window drop like any other header outside the window. It does not move R, its
fragment is consumed and dropped and takes no page, and the source's window
flag, drop flag and drop counter are set. Before the first compare after a
core reset the partition holds no C, the span does not apply, and the first
header sets R as in release 1.1.

A header at or below C (d = 0 or d of 32,768 or more, see Event counts) is
stale or a window drop as in release 1.1, with one difference. Once a request
has been compared, such a header no longer sets an unset R. It is stale, with
the source's stale flag and counter, and R stays unset. An unset R is then set
only by a header 1 to 16,383 above C.

A header that is refused for the span sets the partition's span hold when it
lies above R and within WINDOW of it, or when R is unset. While the hold is
set, a header that lies 1 to 16,383 above C and above R (any such header while
R is unset) is in the window at any distance from R. The first such header
moves R to its count and clears the hold, and its fragment is judged as usual,
so it is admitted or dropped for its length, a full queue or lack of pages.
Any header that moves or sets R clears the hold, and a core reset clears it.
The hold shows in no register, and the partition's ports and register map do
not change. R still never moves more than SPAN above C once a request has been
compared, so the creep stays closed. While the hold is set, the upper side of
the window is open only inside the span, and the window below R is unchanged.

The hold lets R rejoin the headers after the walk has fallen more than SPAN
behind them. Take WINDOW at 1,024 and PAGES at 64. Count 999 is stored and its
request compared, so C and R are 999. The walk then stalls while header-only
fragments (one line each) of every count from 1,000 to 19,000 arrive. Headers
1,000 to 1,063 fill the store, and 1,064 to 17,382 are dropped for space and
move R. Header 17,383 lies 16,384 above C. It is a window drop and sets the
hold, and every header after it up to 19,000 is a window drop as well. R stops
at 17,382 with the hold set. Once the walk resumes, a header stays a window
drop while it lies more than 16,383 above C. If the walk has compared 2,618
when header 19,001 arrives, that header lies 16,383 above C. It moves R to
19,001, clears the hold and is admitted, since the walk has freed the pages of
1,000 to 1,063 by then, and the headers after it are judged as usual while they
lie inside the span. Without the hold, every header after 19,000 would lie more
than WINDOW above R = 17,382 and be a window drop, and the partition would
refuse nearly a lap of counts.

Of the two outcomes that a header beyond the span could have, a window drop,
or a fragment judged as before with only R left alone, the partition takes the
window drop. A fragment judged as before could be stored at a count above R,
and so above this partition's ``walk_last_event``, which no header beyond the
span can move. It would hold its pages until a later header inside the span
moved R past it, and be built a spill late or later. With R unset it would be
stored while R stayed unset. The window drop takes no page, shows on the
source's window flag and drop counter as any header outside the window does,
and needs no new outcome at the source port, in the flags or in the counters,
because the span is one more term of the window test. Without the hold, both
outcomes leave R behind a legitimate stream of headers once the walk has
fallen more than SPAN behind it, as the example above shows, so the partition
adds the hold to the window drop. It costs one flag and changes no port or
register.

The span follows from the count space. A count more than 32,767 above C reads
as below it, as an event already built. Once a request has been compared, no
header more than SPAN above C is admitted, moves R or sets it. A partition
whose R lies 0 to SPAN above C therefore keeps it there as headers move it,
and every count that it admits lies at most SPAN above C. C rises with the
walk and R only with the headers, so R falls below C in a partition that
receives no header while the walk moves on, and R moved before the first
compare after a core reset is not pulled back at it. The bound does not hold
for such a partition ("Shilka-EVB specification", section "Known
limitations"). The window of R reaches up to WINDOW above R. For every count
of that window that lies above R to read as above C as well, so that no header
can move R to a count that reads as below C, SPAN + WINDOW must not exceed
32,767. With WINDOW at its largest value of 16,383, SPAN may be at most
32,767 - 16,383 = 16,384. The partition takes 16,383, one count less, so that
the test reads only bits 15 and 14 of the distance (bit 15 clear, bit 14 set).
SPAN is fixed and does not follow WINDOW. Requests that are accepted but not
yet compared need no margin, since they can only raise C.

The span refuses no header that lies 1 to 16,383 above C. Two spills in a row
that together span at most 16,383 counts, 8,191 each when the two are equally
long, therefore lose no header to the span if, when the last header of the
second arrives, the walk has compared the count before the first header of the
first (see "Spill gate and the walk"). Their headers are still judged by the
window of R, the store and the queues as in release 1.1. For example, with
C = 999 after the walk of the spill before, a spill of counts 1,000 to 9,190
(8,191 counts) whose walk has not begun, and a next spill of 9,191 to 17,381
(8,191 counts), the last header, 17,381, is 16,382 above C and is not refused
for the span. A header of 17,382 would be 16,383 above C and still inside. One
of 17,383, 16,384 above C, is a window drop. In the same way, take R at 1,233
(a stored fragment of that count), C at 1,124 and WINDOW at 1,024. Headers of
2,233, 3,233 and onward, each 1,000 above the one before, move R up to 17,233
(16,109 above C). The header of 18,233 (17,109 above C) is a window drop that
leaves R at 17,233 and sets the hold. Every later header of the run is a window
drop too.

Admission and drops
-------------------

A partition admits a fragment when its header arrives if all of these hold:
the header is in the window, its count is above the last count that the
partition has compared for a walk request (once it has compared one), the
fragment takes at most 255 lines, the source's index queue has a free entry
(QUEUE_DEPTH below 128), and enough free pages exist for all its lines. Free pages
here means the free list less the pages already promised to fragments that are
still arriving. A partition judges one header at a time, at most one every two
cycles, picking round robin among the sources whose header is complete, and
judges each against what the earlier ones took. The order among headers that
complete together is therefore free: any one of them may be the one that finds
the store full, but no page is ever promised twice. Since each header may move
R, the order can also decide which of them is outside the window. With WINDOW
at 1,024, C = 800 and R = 1,050, headers of 2,000 and 900 are both admitted when 900 is judged
first, while 2,000 judged first moves R to 2,000 and makes 900 a window drop.
Either order is allowed. Admission is all or nothing.

A header at or below the last compared count is dropped and counted as stale,
not as a drop, because its event has already been built. A header that is both
outside the window and at or below the last compared count is a window drop.
Any other fragment
that is not admitted is discarded, and the source's drop flag and drop counter
are set. It waits for its verdict like any other fragment. The source port
takes payload bytes while the verdict is open, so the wait can fall on the
header or on the first payload bytes, and once the verdict is given the rest of
the fragment is consumed at one byte per cycle. A stored fragment is never partial.

Each admitted fragment starts on a fresh page. A page holds 1,024 / PAGES lines
(16 at the chosen PAGES of 64). A fragment's index entry is written after its
last line is in the store, so the walk never sees a fragment that is still
arriving.

A partition takes at most one line and one index entry into the store in every
two core cycles, and throttles its links with ``src_ready`` beyond that. A
source that sends back-to-back one-line fragments is therefore held to one
fragment in eight cycles when all four sources are busy.

Duplicated counts
-----------------

When a source sends two fragments with the same count, the first one is used by
the walk of that count. The second is stale from then on, since a request for
its count has already been answered, and it is freed and flagged when the
background release reaches it. That release frees one stale first head at a
time, the lowest source first, and returns one page in each cycle in which the
walk neither reads the link table nor returns a page, so a copy behind another
source's long stale chain can wait past the answer to the next request. A
fragment of a later count between the two holds the second back until that
fragment has left the queue, because only a first head entry is freed.

Partition ports
---------------

Every output comes straight from a flop, and every input except
``walk_line_ready`` goes straight into one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and the synchronized core reset
   * - ``src_valid``, ``src_data``, ``src_ready``
     - in, in, out
     - 4, 32, 4
     - source links of this partition, local source k = 0 to 3
   * - ``spill_open``
     - in
     - 1
     - registered spill gate
   * - ``walk_req_valid``, ``walk_req_event``, ``walk_req_ready``
     - in, in, out
     - 1, 16, 1
     - walk request for one event count
   * - ``walk_sum_valid``
     - out
     - 1
     - one-cycle pulse, one per accepted request, in request order
   * - ``walk_sum_present``
     - out
     - 4
     - bit k: local source k has a fragment of the requested count
   * - ``walk_sum_lines``
     - out
     - 32
     - bits 8k + 7 to 8k: line count of local source k's fragment, 0 if absent
   * - ``walk_line_valid``, ``walk_line_data``, ``walk_line_last``
     - out
     - 1, 64, 1
     - lines of the present fragments, local sources in order
   * - ``walk_line_ready``
     - in
     - 1
     - the top can take a line
   * - ``walk_last_event``, ``walk_last_valid``
     - out
     - 16, 1
     - window base R and whether it is set, the flops that WINDOW_BASE reads
   * - ``walk_busy_event``, ``walk_busy_valid``
     - out
     - 16, 1
     - lowest count whose fragment is admitted but not yet indexed
   * - ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 6, 32
     - register access, one-cycle request
   * - ``csr_rdata``
     - out
     - 32
     - read data
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Walk protocol
~~~~~~~~~~~~~

The top sends the same sequence of counts to all four partitions. A partition
holds one request in progress and one waiting, and lowers ``walk_req_ready``
only when both are taken. The top shows a request for one cycle, to all four
partitions at once, only when all four showed ``walk_req_ready`` in the cycle
before and it showed no request in the two cycles before, so a shown request
is always accepted. For each accepted request it sends exactly one summary.
It then sends the lines of every present fragment, local source 0 first, each
fragment in stored order, with ``walk_line_last`` on the final line of the
request. A request with no present fragment sends a summary and no line.

Summaries come in request order and have no handshake, so the top must always
be able to take one. A summary may come before the lines of the previous
request have all been sent, but the lines of two requests never interleave.

Walk latency is counted from the edge at which a request is registered at the
partition port (cycle 0) to the edge at which its first line is registered in
``walk_line_data`` with ``walk_line_valid`` high. It is at most six cycles when
no other request is in progress, ``walk_line_ready`` is high, and no source has
more than one stale entry ahead of the requested fragment. Stale entries are
freed in the background, one page a cycle whenever the walk does not need the
link table, so a single duplicated count never delays a request. Lines then
follow at one line in every two cycles while ``walk_line_ready`` stays high.

``walk_busy_event`` reports every admitted fragment for at least two cycles,
from the edge after its verdict (at most 15 cycles after the edge that
transfers its last header byte on the link) until its index entry is
written,
unless a lower count is reported at the same time. A fragment whose count has
been compared while it was still arriving (after a time-out) leaves
``walk_busy_*`` within two cycles of that compare, so it holds no later count.
It is indexed as usual and freed as stale when it reaches the head of its
queue.

A head entry is stale only against the request being compared or the last
count compared, never against a request that is still waiting. It is stale
when it is below the request being compared, or at or below the last count
compared C by the test of "Event counts", which holds in every cycle, also
during the next compare, and a first head once found stale stays stale until
it is freed. A head exactly 32,768 counts from the request being compared and
not at or below C is taken, so its source is absent from that summary even
when the entry behind it holds the requested count, and both entries are
freed as stale once the compare is done. The top keeps
at most two requests outstanding, counted from the request to the end of its
event at the framer, so a partition never has a third summary to send while two
events are open.

Partition register access
~~~~~~~~~~~~~~~~~~~~~~~~~

A request is a one-cycle pulse on ``csr_valid`` with ``csr_write``,
``csr_addr`` and ``csr_wdata``. A write takes effect at the second rising edge
after the pulse is on the pins. For a read, ``csr_rdata`` holds the value that the
addressed register held just before the second rising edge after the pulse, from that
edge until the next read. A write leaves ``csr_rdata`` unchanged. Requests must be at least three cycles apart.

R and FREE_PAGES change at the edge that registers a verdict, and the source's
flags, counters and QUEUE_DEPTH one edge later. A stale head leaves
QUEUE_DEPTH at the edge at which its release starts, and sets its flag and
counter one edge later. When a stale head and a stale header of one source
would count at the same edge, STALE_COUNT takes the second one edge later
still.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds them stable. The block carries out the access in the
core domain and raises ``reg_ack``; for a read ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may start once ``reg_ack`` is low. ``reg_rdata`` is
0 after a write. While the core clock runs, ``reg_ack`` rises at most 16
register cycles after ``reg_req``.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Bits that are not listed read 0.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x4556_4201
     - block identifier and revision
   * - 0x0001
     - CONTROL
     - RW
     - 0x0000_0001
     - bit 0 WALK_ENABLE: the sequencer starts no new request while 0
   * - 0x0002
     - WALK_DELAY
     - RW
     - 0x0000_0040
     - bits 15:0, extra core cycles between the fall of the spill gate and the first request, which reaches the partitions WALK_DELAY + 4 cycles after the fall at the port. Each fall pauses new requests for this time, also when a walk is still running.
   * - 0x0003
     - WALK_TIMEOUT
     - RW
     - 0x0000_1000
     - bits 19:0, core cycles that the sequencer waits for a busy count
   * - 0x0004
     - WALK_STATUS
     - RO
     - 0
     - bit 0 walk active, bit 1 next count known, bits 31:16 next count to build. Bit 0 is 1 from the end of WALK_DELAY after a fall of the spill gate until the gate is high and the walk has reached E. It is 1 also while no count is known, and then clears as soon as the gate is high.
   * - 0x0005
     - EVENT_COUNT
     - RO
     - 0
     - events written into the event FIFO, wraps at 2^32
   * - 0x0006
     - TIMEOUT_COUNT
     - RO
     - 0
     - bits 15:0, requests issued after a time-out, saturates at 0xFFFF
   * - 0x0100 + 0x40 g + a
     - partition g register a
     -
     -
     - g = 0 to 3, a = 0x00 to 0x3F, see below

.. list-table:: Partition registers (offset a)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - WINDOW
     - RW
     - 0x0000_0400
     - bits 13:0, admission window in counts (at most 16,383, so that any two counts in the window of one window base lie within half the count space)
   * - 0x01
     - FLAGS
     - RW1C
     - 0
     - bits 3:0 drop, bits 7:4 stale, bits 11:8 window (subset of drop), one bit per local source. From release 1.2 a window bit is also set by a header beyond the span.
   * - 0x02
     - FREE_PAGES
     - RO
     - PAGES
     - bits 8:0, pages neither in use nor reserved by an admitted fragment
   * - 0x03
     - WINDOW_BASE
     - RO
     - 0
     - bits 15:0 window base R, bit 16 R is set
   * - 0x04 + k
     - DROP_COUNT k
     - RO
     - 0
     - bits 15:0, fragments of local source k dropped (window drops included, from release 1.2 those beyond the span too), saturates at 0xFFFF
   * - 0x08 + k
     - STALE_COUNT k
     - RO
     - 0
     - bits 15:0, fragments of local source k freed as stale, saturates
   * - 0x0C + k
     - STORED_COUNT k
     - RO
     - 0
     - bits 15:0, fragments of local source k admitted, wraps
   * - 0x10 + k
     - QUEUE_DEPTH k
     - RO
     - 0
     - bits 7:0, fragments of local source k from admission until the compare that finds them (at the edge that raises ``walk_sum_valid``) or their release as stale, including those not yet indexed (0 to 128, and never more than PAGES, since each fragment takes a page). The fragment that the walk is reading is no longer counted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Append and walk on the store in one cycle
     - Cannot happen: even core cycles belong to appends and odd ones to the walk, counted by a toggle flop that the core reset clears.
   * - Page allocated and page freed in one cycle
     - Both take effect. A page is freed when its last line is read, or by the background release of a stale fragment, one page a cycle, and it can be allocated from the second cycle after it is freed.
   * - Index write and index refill
     - They use alternate index slots: writes the walk cycles, refills the append cycles. Refills of several sources go one a slot, a source whose first head is empty first, then the lowest source. An entry that is next in its queue, with nothing ahead of it in the macro, also goes straight into the first head, or the second when the first is taken, so a compare never waits for its refill.
   * - Two sources ask for the append slot
     - Round robin among the sources with a full line buffer.
   * - FLAGS write of 1 and a new event on the same bit in one cycle
     - The flag stays set.
   * - Saturating counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF. STORED_COUNT and EVENT_COUNT wrap instead. Counters clear only at a core reset.
   * - WINDOW written while a header is compared
     - The header is compared with the old value.
   * - Register write and the sequencer reading WALK_DELAY or WALK_TIMEOUT
     - The new value applies from the next fall of the spill gate or the next wait.
   * - Walk request arriving during a core reset
     - Not accepted: ``walk_req_ready`` is low in reset.
   * - Header near the span and a walk request compared at about the same time
     - A header is judged against the last count compared before the edge that registers its verdict, for the span and the stale test alike. The verdict is registered 3 to 14 cycles after the edge that transfers the header's last byte on the link. Headers of the other sources that wait for the same admission slot add up to 6 cycles, and the wait for the verdict of the fragment before it on the link up to 5. During that wait the byte sits in the source port. If the link sends the next byte meanwhile, ``src_ready`` is low from that edge until the wait ends, but when the link is idle after the header, ``src_ready`` stays high and the wait shows on no port. A compare registers its count at the edge that raises ``walk_sum_valid``. A header whose last byte crosses the link 3 to 13 cycles before that edge may therefore be judged against the request's count or against the count compared before it, and either outcome is allowed, but the verdict, R and the span hold all follow the same count. One that crosses 14 or more cycles before that edge is judged against the count before, and one 2 cycles before it or later against the request's count or a later one. With C = 1,000 before the request of 1,001, R = 17,000 and WINDOW at 1,024, a header of 17,384 is then either a window drop that sets the span hold, or admitted with R moved to 17,384.
   * - Header beyond the span while the store or the source's queue is full
     - A window drop, as for any header outside the window. The window flag is set, with the drop flag and counter, and R stays. The span hold is set if the header lies above R and within WINDOW of it, or R is unset.
   * - Header inside the span while the span hold is set and the store or the source's queue is full
     - The header moves R and clears the hold, and its fragment is dropped for space or for the full queue, with the drop flag and counter.
   * - Two headers above R and inside the span judged one after the other while the span hold is set
     - The first one judged moves R and clears the hold, and the second is judged against the new R with the usual window. The order is free, as in "Admission and drops". With WINDOW at 1,024, C = 4,000 and R = 17,382, of headers 20,000 and 18,000 the one judged first is admitted (with room in the store) and the other one, 2,000 from the new R, is a window drop.
   * - WINDOW written while a header beyond the span is judged
     - The header is compared with the old WINDOW, also for the span hold. The span does not depend on WINDOW, so a header beyond the span is a window drop at every value.
   * - Header beyond the span during or right after a core reset
     - A core reset clears C, R and the span hold, and no header is taken in reset. Bytes that arrive right after it go to the boundary hunt (see Resets) and set no flag and no counter. The first header judged after the hunt sets R as after any core reset, whatever C and R stood at before, and the span and the stale test apply again from the first compare. For example, with C = 1,000 and R = 1,500 before the reset, a header of 17,384 whose first byte comes in the first cycle after the reset is discarded by the hunt. A header of 20,000 sent after the hunt is then admitted and sets R to 20,000, and a header of 1,001 after it is a window drop.
   * - Header of count c arriving while count c is requested
     - The request uses what is indexed. The sequencer holds c while ``walk_busy_*`` reports it, so this occurs after the time-out, or for a header admitted in the last three cycles before the request reaches the partition, since ``walk_busy_*`` is registered at both ends. The fragment then becomes stale.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain. Each reset must be
held low for at least 400 ns (eight periods of the register clock). The register
side of the bridge must clear its request toggle, through a two-flop
synchronizer and one more register, before the core side leaves reset, and
200 ns would leave under 20 ns of margin at 20 MHz.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the walk sequencer, merge, framer, register file and all four partitions (free list full, queues empty, R unset, no count compared, the span hold of release 1.2 clear, counters and flags zero, WINDOW 0x400). ``src_ready`` and ``walk_req_ready`` are low in reset. The write side of the event FIFO and the core side of the register bridge clear. The output side sees the reset through a synchronizer. Events and words not yet shown on ``evt_*`` are lost, complete events still in the event FIFO among them. An event of which a word has been shown with ``evt_valid`` high, but not its last word, ends with the last word shown, which completes as usual, and then one filler word 0x0000_0000 with ``evt_last``. The receiver's CRC check therefore rejects it (except with probability 2^-32). The filler waits for ``evt_ready`` like any other word, also past the end of the reset, and no later word goes out before it. ``reg_ack`` falls, even if it was high, and stays low while the core side is in reset. A read acknowledged while the reset reaches the register side carries its whole value.
   * - ``out_rst_n``
     - Clears the read side of the event FIFO, the word stage and the output stage; ``evt_valid`` is low in reset. The core side sees the reset through a synchronizer, clears the write side of the FIFO, and the framer discards the rest of the event in progress and resumes with the next event. Complete events still in the FIFO are lost; EVENT_COUNT has already counted them.
   * - ``reg_rst_n``
     - Clears the register side of the bridge; ``reg_ack`` is low in reset. The core side sees the reset through a synchronizer and clears its side. An access in flight may or may not take effect, and one that does takes effect whole, because the held request keeps its value through the reset. Registers keep their values.

A foreign reset reaches a domain through a two-flop synchronizer for assertion
and release alike, and clears that domain's end of the crossing synchronously,
so no running flop of the other domain sees an asynchronous change. A request
held on ``reg_req`` across a reset of either side is carried out once both sides
are out of reset.

After a core reset each source port discards bytes, with ``src_ready`` high,
until ``src_valid`` has been low for 16 consecutive cycles in all of which
``spill_open`` was low, and then takes the next byte as the start of a header.
Bytes discarded in this hunt set no flag and no counter. This finds the
fragment boundary again when the front end was not reset with the block.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock port runs at
25 MHz. Each chain shifts ``scan_in[i]`` towards ``scan_out[i]`` on the rising
edge of its clock. ``test_mode`` bypasses the reset synchronizers and holds
every clock gate open.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 4g to 4g + 3
     - ``core_clk``
     - partition g, four balanced chains
   * - 16, 17
     - ``core_clk``
     - top core-domain flops
   * - 18
     - ``out_clk``
     - output-domain flops
   * - 19
     - ``reg_clk``
     - register-domain flops
