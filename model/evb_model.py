"""Reference model of the Shilka-EVB event builder and its source-group partition."""

import collections
import math
import zlib

COUNT_MODULUS = 1 << 16
HALF_RANGE = 1 << 15

STORE_LINES = 1024
DEFAULT_PAGES = 64
QUEUE_ENTRIES = 128
SOURCES = 4
MAX_FRAGMENT_LINES = 255
MAX_PAYLOAD = 8 * MAX_FRAGMENT_LINES - 4

WINDOW_RESET = 0x400
WINDOW_MASK = 0x3FFF
COUNTER_LIMIT = 0xFFFF

# Release 1.2: once a walk request has been compared, the window ends SPAN
# counts above the last count compared, and a header refused for the span
# that the window of R would have taken sets the span hold
SPAN = 16383

# Admission outcomes, in the order the partition checks them
STORED = "stored"
DROP_WINDOW = "window"
DROP_STALE = "stale"
DROP_LENGTH = "length"
DROP_QUEUE = "queue"
DROP_SPACE = "space"

# Partition registers (word offsets)
REG_WINDOW = 0x00
REG_FLAGS = 0x01
REG_FREE_PAGES = 0x02
REG_WINDOW_BASE = 0x03
REG_DROP_COUNT = 0x04
REG_STALE_COUNT = 0x08
REG_STORED_COUNT = 0x0C
REG_QUEUE_DEPTH = 0x10
REG_SPACE = 0x40

# Top registers
TOP_ID = 0x4556_4201
TOP_CONTROL_RESET = 0x0000_0001
TOP_WALK_DELAY_RESET = 0x0000_0040
TOP_WALK_TIMEOUT_RESET = 0x0000_1000


# Counts and formats

def below(a, b):
    """True when count a is below count b, modulo 65,536."""
    distance = (b - a) % COUNT_MODULUS
    return 1 <= distance < HALF_RANGE


def count_distance(a, b):
    """Distance between two counts, taken in the shorter direction."""
    forward = (b - a) % COUNT_MODULUS
    return min(forward, COUNT_MODULUS - forward)


def header_word(count, length):
    return ((count % COUNT_MODULUS) << 16) | (length & 0xFFFF)


def fragment_bytes(count, payload):
    payload = bytes(payload)
    return header_word(count, len(payload)).to_bytes(4, "big") + payload


def fragment_line_count(length):
    return (4 + length + 7) // 8


def fragment_lines(count, payload):
    """Stored 64-bit lines of one fragment, first byte in bits 63:56, last line zero padded."""
    data = fragment_bytes(count, payload)
    data += bytes(-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "big") for i in range(0, len(data), 8)]


def crc32_words(words):
    """IEEE 802.3 CRC-32 of 32-bit words, each taken most significant byte first."""
    data = b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words)
    return zlib.crc32(data) & 0xFFFFFFFF


def _by_source(fragments_by_source):
    if isinstance(fragments_by_source, dict):
        return dict(fragments_by_source)
    return {s + 1: f for s, f in enumerate(fragments_by_source) if f is not None}


def event_words_from_lines(count, lines_by_source):
    """Output words of one event from the stored lines of each present source (1 to 16)."""
    lines_by_source = _by_source(lines_by_source)
    mask = 0
    body = []
    for source in sorted(lines_by_source):
        lines = lines_by_source[source]
        if lines is None:
            continue
        mask |= 1 << (source - 1)
        for line in lines:
            body.append((line >> 32) & 0xFFFFFFFF)
            body.append(line & 0xFFFFFFFF)
    words = [((count % COUNT_MODULUS) << 16) | mask, 3 + len(body)] + body
    return words + [crc32_words(words)]


def event_words(count, fragments_by_source):
    """Output words of one event.

    fragments_by_source maps a source number (1 to 16) to the payload bytes of
    its fragment of this count; a list of 16 entries with None for an absent
    source is taken as well.
    """
    payloads = _by_source(fragments_by_source)
    lines = {s: fragment_lines(count, p) for s, p in payloads.items() if p is not None}
    return event_words_from_lines(count, lines)


# Rates

# The append and walk slots alternate, so each gets one store access in two cycles.
SLOT_CYCLES = 2

# Walk pipeline from the request edge: compare and first address at +1, store
# access on the next walk slot (+2 or +3), capture flops at +3 or +4, output
# register at +4 or +5.
WALK_LATENCY_FAVOURABLE = 4
WALK_LATENCY_UNFAVOURABLE = 5
WALK_LATENCY_CYCLES = WALK_LATENCY_UNFAVOURABLE

WALK_CYCLES_PER_LINE = float(SLOT_CYCLES)


def walk_cycles_per_line(lines, entries):
    """Long-walk cycles per line with walk_line_ready high.

    One line is read in every walk slot. Every queue entry that a request
    consumes, stale or not, is refilled into the head flops from the index
    macro, which serves refills in alternate slots, one entry in two cycles.
    """
    if lines == 0:
        return math.inf
    return SLOT_CYCLES * max(1.0, entries / lines)


# The top shows a request for one cycle, at least three cycles after the one
# before, and keeps at most two requests open until the last line of the
# older one has been taken.
REQUEST_SPACING = 3
REQUESTS_OPEN = 2


def walk_timeline(lines_per_request, first_favourable):
    """Edges of a walk with walk_line_ready high and the data already indexed.

    lines_per_request gives each request's line count. The first request is
    registered at edge 0, on the favourable slot parity or not. A request
    without lines ends with its summary, registered one edge after the request.
    Returns, per request, its edge and the edges at which its lines are taken.
    """
    line_parity = (WALK_LATENCY_FAVOURABLE if first_favourable else WALK_LATENCY_UNFAVOURABLE) % 2
    timeline = []
    ends = []
    last_line = None
    for k, lines in enumerate(lines_per_request):
        edge = 0 if k == 0 else timeline[-1][0] + REQUEST_SPACING
        if k >= REQUESTS_OPEN:
            edge = max(edge, ends[k - REQUESTS_OPEN] + 1)
        taken = []
        if lines:
            first = edge + WALK_LATENCY_FAVOURABLE
            if first % 2 != line_parity:
                first += 1
            if last_line is not None:
                first = max(first, last_line + SLOT_CYCLES)
            registered = [first + SLOT_CYCLES * i for i in range(lines)]
            last_line = registered[-1]
            taken = [r + 1 for r in registered]
            ends.append(taken[-1])
        else:
            ends.append(edge + 2)
        timeline.append((edge, taken))
    return timeline


def walk_request_rate(lines_per_request, first_favourable):
    """Cycles per line from the first line taken to the last, per walk_timeline."""
    edges = [e for _, taken in walk_timeline(lines_per_request, first_favourable) for e in taken]
    if len(edges) < 2:
        return math.inf
    return (edges[-1] - edges[0]) / (len(edges) - 1)


def walk_latency_cycles(favourable_parity=False):
    """Cycles from the request edge to the first line edge, with no other request in progress."""
    return WALK_LATENCY_FAVOURABLE if favourable_parity else WALK_LATENCY_UNFAVOURABLE


def _demands(streams):
    """Lines, index entries and header verdicts per cycle that the links ask for at one byte a cycle."""
    line_demand = 0.0
    entry_demand = 0.0
    header_demand = 0.0
    for stream in streams:
        total_bytes = 0
        total_lines = 0
        total_entries = 0
        for item in stream:
            length, stored = item if isinstance(item, tuple) else (item, True)
            total_bytes += 4 + length
            if stored:
                total_lines += fragment_line_count(length)
                total_entries += 1
        if total_bytes:
            line_demand += total_lines / total_bytes
            entry_demand += total_entries / total_bytes
            header_demand += len(stream) / total_bytes
    return line_demand, entry_demand, header_demand


def link_share(streams):
    """Share of one byte a cycle that each link gets.

    The store takes at most one line and one index entry every two cycles, and
    the partition judges at most one header every two cycles, dropped or not.
    Round robin slows every busy link by the same factor.
    """
    demands = _demands(streams)
    share = 1.0
    for demand in demands:
        if demand > 0:
            share = min(share, 1.0 / SLOT_CYCLES / demand)
    return share


def link_span(lengths, idle):
    """Cycles from a link's first byte to its last at one byte a cycle, with idle cycles in between."""
    return sum(4 + length for length in lengths) + idle


# Append path bounds. A header that completes with no other header of its
# partition in the same or the previous cycle is picked at once, and its
# verdict is given in the third cycle. The packer holds a fragment's lines back
# until then. Round robin takes a released line within eight cycles, and its
# buffer takes bytes again from the cycle after.
HEADER_SPACING = 2
VERDICT_CYCLES = 3
ROUND_ROBIN_CYCLES = 8


def link_lines(stream):
    """Cycles of one link at one byte a cycle, counted from the link's start.

    stream holds (pause, payload length) for each fragment, the pause coming
    before it. Returns the cycle in which each header completes and, for each
    line, the cycles of its first and last byte and of its fragment's header.
    """
    cycle = 0
    headers = []
    lines = []
    for pause, length in stream:
        cycle += pause
        header = cycle + 3
        headers.append(header)
        size = 4 + length
        for first in range(0, size, 8):
            lines.append((cycle + first, cycle + min(first + 8, size) - 1, header))
        cycle += size
    return headers, lines


def links_never_held(streams):
    """For each link of one partition, whether the partition must take it at one byte a cycle.

    streams gives each link as in link_lines, all starting in the same cycle. A
    line fills one of its source's two line buffers from its first byte until
    the store takes it, so a link is never held when every header is judged at
    once and every line starts after the line two before it is sure to have
    left its buffer. Anything else, such as a short last line followed by a
    short pause while the other sources have lines waiting, may hold a link
    for a few cycles even under the store's rate.
    """
    schedules = [link_lines(stream) for stream in streams]
    headers = sorted(cycle for link_headers, _ in schedules for cycle in link_headers)
    judged_at_once = all(later - earlier >= HEADER_SPACING for earlier, later in zip(headers, headers[1:]))
    unheld = []
    for _, lines in schedules:
        in_time = judged_at_once
        for line in range(2, len(lines)):
            _, close, header = lines[line - 2]
            released = max(close, header + VERDICT_CYCLES) + 1
            if lines[line][0] < released + ROUND_ROBIN_CYCLES:
                in_time = False
        unheld.append(in_time)
    return unheld


def append_cycles_per_line(streams):
    """Cycles per stored line for back-to-back fragments on each source's link.

    streams holds, for each busy source, the fragments it sends without pause:
    a payload length for a stored fragment, or (length, stored) to include a
    fragment that is consumed and dropped.
    """
    line_demand, _, _ = _demands(streams)
    if line_demand == 0:
        return math.inf
    return 1.0 / (line_demand * link_share(streams))


def header_cycles(streams):
    """Cycles per header judged, over all links, for streams as in append_cycles_per_line."""
    _, _, header_demand = _demands(streams)
    if header_demand == 0:
        return math.inf
    return 1.0 / (header_demand * link_share(streams))


def same_cycle_outcomes(free_pages, pages):
    """Sets of sources that may be stored when headers complete in one cycle.

    pages maps each source to the pages its fragment needs. The partition
    judges the headers one at a time in an order of its choice, each against
    the pages that the earlier ones took, so a set is possible when its pages
    fit and no absent fragment fits in what is left. Returns bit masks.
    """
    sources = sorted(pages)
    outcomes = []
    for mask in range(1 << len(sources)):
        chosen = [s for i, s in enumerate(sources) if mask >> i & 1]
        used = sum(pages[s] for s in chosen)
        if used > free_pages:
            continue
        left = free_pages - used
        if all(pages[s] > left for s in sources if s not in chosen):
            outcomes.append(sum(1 << s for s in chosen))
    return outcomes


# Partition

Fragment = collections.namedtuple("Fragment", "source count length lines pages")
Summary = collections.namedtuple("Summary", "count present lines_by_source lines")


class Partition:
    """State of one source-group partition, seen at its ports and registers.

    Operations are applied in call order. begin() is the header arriving,
    finish() the index entry being written, and request() a walk request
    compared with the queue heads.
    """

    def __init__(self, pages=DEFAULT_PAGES):
        if STORE_LINES % pages:
            raise ValueError("PAGES must divide 1024")
        self.pages = pages
        self.page_lines = STORE_LINES // pages
        self.reset()

    def reset(self):
        self.window = WINDOW_RESET
        self.base = None
        self.span_hold = False
        self.last_request = None
        self.flags = 0
        self.free_pages = self.pages
        self.queues = [collections.deque() for _ in range(SOURCES)]
        self.pending = [None] * SOURCES
        self.drop_count = [0] * SOURCES
        self.stale_count = [0] * SOURCES
        self.stored_count = [0] * SOURCES
        self.entries_consumed = 0
        self.outcomes = []

    # admission

    def beyond_span(self, count):
        """Count more than SPAN, and less than half the count space, above the last compared count."""
        return (self.last_request is not None and below(self.last_request, count)
                and (count - self.last_request) % COUNT_MODULUS > SPAN)

    def at_or_below_compared(self, count):
        """Count at or below the last compared count."""
        return self.last_request is not None and not below(self.last_request, count)

    def above_base(self, count):
        return self.base is None or below(self.base, count)

    def near_base(self, count):
        return self.base is None or count_distance(self.base, count) <= self.window

    def in_window(self, count):
        """The window of R, which ends at the span and which the span hold opens upward up to the span."""
        if self.beyond_span(count):
            return False
        if self.span_hold and self.above_base(count) and not self.at_or_below_compared(count):
            return True
        return self.near_base(count)

    def pages_for(self, lines):
        return -(-lines // self.page_lines)

    def begin(self, source, count, payload):
        """Header arrives on a source. Returns the admission outcome."""
        if self.pending[source] is not None:
            raise RuntimeError("source %d already has a fragment arriving" % source)
        count %= COUNT_MODULUS
        payload = bytes(payload)
        lines = fragment_line_count(len(payload))

        if not self.in_window(count):
            if self.beyond_span(count) and self.above_base(count) and self.near_base(count):
                self.span_hold = True
            outcome = DROP_WINDOW
        else:
            # once a request has been compared, a stale header leaves an unset R unset
            if self.above_base(count) and not (self.base is None and self.at_or_below_compared(count)):
                self.base = count
                self.span_hold = False
            queued = self.queue_depth(source)
            if self.at_or_below_compared(count):
                outcome = DROP_STALE
            elif lines > MAX_FRAGMENT_LINES:
                outcome = DROP_LENGTH
            elif queued >= QUEUE_ENTRIES:
                outcome = DROP_QUEUE
            elif self.pages_for(lines) > self.free_pages:
                outcome = DROP_SPACE
            else:
                outcome = STORED

        if outcome == STORED:
            pages = self.pages_for(lines)
            self.free_pages -= pages
            self.stored_count[source] = (self.stored_count[source] + 1) % COUNT_MODULUS
            self.pending[source] = Fragment(source, count, len(payload), fragment_lines(count, payload), pages)
        elif outcome == DROP_STALE:
            self._count_stale(source)
        else:
            self.flags |= 1 << source
            if outcome == DROP_WINDOW:
                self.flags |= 1 << (8 + source)
            self.drop_count[source] = min(self.drop_count[source] + 1, COUNTER_LIMIT)
        self.outcomes.append((source, count, outcome))
        return outcome

    def late(self, fragment):
        """A fragment still arriving when its count, or a later one, was compared."""
        return self.last_request is not None and not below(self.last_request, fragment.count)

    def finish(self, source):
        """The last line of the arriving fragment is stored and its index entry written.

        A late fragment is queued like any other and freed as stale once it
        reaches the head of its queue.
        """
        fragment = self.pending[source]
        self.pending[source] = None
        if fragment is not None:
            self.queues[source].append(fragment)
            self._free_stale_heads()
        return fragment

    def receive(self, source, count, payload):
        outcome = self.begin(source, count, payload)
        self.finish(source)
        return outcome

    def busy_event(self):
        """Lowest count admitted and not yet indexed, or None. A late fragment is left out."""
        counts = [f.count for f in self.pending if f is not None and not self.late(f)]
        if not counts:
            return None
        lowest = counts[0]
        for c in counts[1:]:
            if below(c, lowest):
                lowest = c
        return lowest

    # walk

    def _free(self, fragment):
        self.free_pages += fragment.pages

    def _count_stale(self, source):
        self.flags |= 1 << (4 + source)
        self.stale_count[source] = min(self.stale_count[source] + 1, COUNTER_LIMIT)

    def queue_depth(self, source):
        return len(self.queues[source]) + (self.pending[source] is not None)

    def _free_stale_heads(self, before=None):
        """Free heads whose event is built: below the request being compared, else at or below the last one."""
        if before is None and self.last_request is None:
            return
        for source, queue in enumerate(self.queues):
            while queue:
                head = queue[0].count
                stale = below(head, before) if before is not None else not below(self.last_request, head)
                if not stale:
                    break
                self._free(queue.popleft())
                self.entries_consumed += 1
                self._count_stale(source)

    def request(self, count):
        """Walk request for one count. Returns its summary and the lines in output order."""
        count %= COUNT_MODULUS
        self._free_stale_heads(before=count)
        self.last_request = count
        present = 0
        lines_by_source = [0] * SOURCES
        lines = []
        for source, queue in enumerate(self.queues):
            if queue and queue[0].count == count:
                fragment = queue.popleft()
                self.entries_consumed += 1
                present |= 1 << source
                lines_by_source[source] = len(fragment.lines)
                lines.extend(fragment.lines)
                self._free(fragment)
        self._free_stale_heads()
        return Summary(count, present, lines_by_source, lines)

    # registers

    def window_base(self):
        return 0 if self.base is None else (1 << 16) | self.base

    def csr_read(self, offset):
        offset &= REG_SPACE - 1
        if offset == REG_WINDOW:
            return self.window
        if offset == REG_FLAGS:
            return self.flags
        if offset == REG_FREE_PAGES:
            return self.free_pages
        if offset == REG_WINDOW_BASE:
            return self.window_base()
        if REG_DROP_COUNT <= offset < REG_DROP_COUNT + SOURCES:
            return self.drop_count[offset - REG_DROP_COUNT]
        if REG_STALE_COUNT <= offset < REG_STALE_COUNT + SOURCES:
            return self.stale_count[offset - REG_STALE_COUNT]
        if REG_STORED_COUNT <= offset < REG_STORED_COUNT + SOURCES:
            return self.stored_count[offset - REG_STORED_COUNT]
        if REG_QUEUE_DEPTH <= offset < REG_QUEUE_DEPTH + SOURCES:
            return self.queue_depth(offset - REG_QUEUE_DEPTH)
        return 0

    def csr_write(self, offset, value):
        offset &= REG_SPACE - 1
        if offset == REG_WINDOW:
            self.window = value & WINDOW_MASK
        elif offset == REG_FLAGS:
            self.flags &= ~value & 0xFFF

    def registers(self):
        return [self.csr_read(a) for a in range(REG_SPACE)]


# Partition reset values, by offset
PARTITION_RESET = Partition().registers()


def stored_lines(payload_lengths):
    return sum(fragment_line_count(n) for n in payload_lengths)


if __name__ == "__main__":
    example = fragment_lines(0x0102, bytes([0xAA, 0xBB, 0xCC, 0xDD, 0xEE]))
    assert example == [0x0102_0005_AABB_CCDD, 0xEE00_0000_0000_0000]
    assert below(65535, 0) and not below(0, 65535) and not below(5, 5)
    empty = event_words(7, {})
    assert empty[:2] == [7 << 16, 3] and len(empty) == 3
    long_fragments = [[(8 * k if i == 0 else 0, 60) for i in range(8)] for k in range(4)]
    assert all(links_never_held(long_fragments))
    short_last_lines = [[(2 * k if i == 0 else 2 + k, 30 + 10 * k) for i in range(14)] for k in range(3)]
    assert not links_never_held(short_last_lines)[0]
    print("walk_latency_cycles %d (favourable slot parity %d)" % (WALK_LATENCY_CYCLES, WALK_LATENCY_FAVOURABLE))
    print("append_cycles_per_line %.2f" % append_cycles_per_line([[60]] * 4))
    print("walk_cycles_per_line %.2f (events of two lines or more), %.2f (one-line events)" % (
        walk_request_rate([4] * 32, True), walk_request_rate([1] * 32, True)))
