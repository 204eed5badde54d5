Design review
=============

Each row is a fault that was found by reading the plan against the
requirements and working a concrete case through it. Rows DR-1 to DR-8 come
from the review of the first plan. Rows R2-1 to R2-4 come from a second review
of the plan after those fixes. Every fix is part of "Shilka-EVB specification"
and "Interfaces and registers". The covering tests are named by bench and run.
Rows L-1 and L-2 were found by the first routing runs, not by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The framer writes the event length before any fragment, but the
       summaries give only line counts. A one-line fragment may be one word
       (empty payload) or two (4-byte payload), and the byte length sits in
       the fragment's header, behind up to 765 lines of earlier sources that
       the merge buffers cannot hold. The length is wrong or the framer waits
       forever.
     - high
     - Fragments are sent as their stored 64-bit lines, so the length is
       3 + 2 N from the four summaries.
     - top bench, run frames
   * - DR-2
     - An empty event is three words and an event with one 4-byte payload is
       five. With two-word FIFO entries, an odd event leaves a word that
       belongs to no event, and ``evt_last`` comes after it.
     - high
     - Each FIFO entry carries a last flag and a one-word flag, and
       ``evt_last`` marks the CRC word.
     - top bench, run frames
   * - DR-3
     - Counts compared as plain numbers. A spill from 65,300 across the wrap to
       199 is walked only to 65,535, and a head of count 0 is freed as stale.
       One corrupted header of 42,405 in a spill near 1,000 makes the walk step
       through about 41,000 empty events.
     - high
     - Modulo-65,536 comparison everywhere, an admission window around the
       window base, and the first walk after a core reset at the lowest count
       admitted.
     - top bench, run wrap, and partition bench, run window
   * - DR-4
     - A reset of one domain alone corrupts a crossing. A core reset clears the
       FIFO write pointer to 0 while the read pointer is at 6, and the output
       side replays 26 old entries. An output reset alone resends entries and
       lets the write side overwrite unsent ones. A register reset alone flips
       the request toggle and starts an access nobody asked for.
     - high
     - Either domain's reset clears both ends of each crossing, each end is
       released by its own domain, a cut event is closed by a filler word with
       ``evt_last``, and ``reg_ack`` stays low while the core side is in
       reset.
     - top bench, run reset_alone
   * - DR-5
     - The walk started after a fixed delay. A 2,036-byte fragment admitted at
       the last count of a short spill takes 2,040 cycles to arrive, so its
       event is built without it and it is later freed as stale, with the
       store not full.
     - medium
     - Partitions report the lowest count still being appended, and the
       sequencer holds that count until it clears or WALK_TIMEOUT passes.
     - top bench, run stale
   * - DR-6
     - With one head register per source and refills in alternate slots, four
       one-line fragments per event walk at 2.5 cycles a line, and one
       present source at 4. A duplicated count leaves a stale head that needs
       a refill before the compare, so the first line comes in cycle 7 to 9.
     - medium
     - Two head entries per source in flops, stale heads freed in the
       background, and one request waiting behind the one in progress.
     - partition bench, run workload and run dr6
   * - DR-7
     - Four sources need exactly one line in two cycles only when 4 + length
       is a multiple of 8. Back-to-back fragments with an 8-byte payload need
       0.67 lines a cycle, and header-only fragments one line and one index
       entry a cycle, against 0.5 of each.
     - medium
     - At most one line and one index entry in every two cycles, with
       ``src_ready`` throttling the links, two line buffers per packer, a round
       robin append grant, and the same bound in the reference model.
     - partition bench, run workload and run dr7, and top bench, run
       frames
   * - DR-8
     - The north row is 15 + 1,240 + 60 + 1,240 + 15 um, so two aligned
       columns leave a 60 um gap between partitions 1 and 3 that holds only
       buffers, against the 30 um limit.
     - medium
     - Partitions 1 and 3 sat 15 um further in, which made the south channel
       and the south row's edge channels 30 um. Replaced by the fix of row
       L-2: the gap between partitions 1 and 3 is now the south spine, which
       keeps its rows and holds logic, so it is no plain channel.
     - floorplan check (make check-floorplan, in CI)
   * - R2-1
     - After a long overflow the window rejected every later fragment. With
       R = 1,000 and the store full while counts 1,001 to 2,100 are dropped,
       count 2,101 lies 1,101 ahead of R, beyond the window of 1,024, and is
       dropped too, so R never moves again.
     - high
     - The window base is the latest in-window header received, including
       headers dropped for space.
     - top bench, run store
   * - R2-2
     - A core reset in mid-fragment lost the fragment boundary. The source
       port took the next payload byte as the start of a header, and parsed
       payload as counts and lengths until the stream happened to realign.
     - high
     - After a core reset each source port discards bytes until ``src_valid``
       has been low for 16 cycles with the gate low. Front ends never pause
       that long inside a fragment while the gate is low.
     - partition bench, run hunt, and top bench, run reset_alone
   * - R2-3
     - Headers that arrived after the gate fell were left out of the walk. The
       walk end was frozen at the fall, so fragments that a front end drained
       after it were built only after the next spill, and held store space
       through it.
     - medium
     - The walk end follows ``walk_last_event`` of the partitions until the
       gate rises again.
     - top bench, run stale
   * - R2-4
     - A reset of one domain alone cleared the other domain's end of a
       crossing asynchronously. Those flops changed at an arbitrary point of
       the other clock's cycle while its logic was reading them, so, for
       example, the framer could see a half-cleared FIFO pointer.
     - high
     - Each foreign reset passes a two-flop synchronizer for assertion and
       release, and clears its end of the crossing synchronously.
     - top bench, run sweep_fifo and run sweep_register
   * - L-1
     - The store channel between the two banks opens only at its east end.
       No signal layer of the partition crosses a bank upright, so every net
       between a cell in the channel and the logic south of bank 1 must leave
       by that end. The first global route overflowed by 1,609, almost all
       over the banks, and a west corridor with a fence over the channel still
       overflowed by 4,249, because the fenced cells' own reset, scan and
       buffer nets cross bank 1.
     - high
     - Bank 1 moves to the south edge at the west end, still mirrored about
       x, so both banks' pins face the logic band between them and no
       channel is left. The partition then routed globally without overflow
       at setup +0.017 ns and hold +0.070 ns.
     - runs global-route-1, global-route-2 and global-route-4
   * - L-2
     - The 118 north-edge signals of the top are driven from logic in the
       band, so about 150 nets climb the 59.5 um spine between partitions 0
       and 2, whose neighbours block every layer. The top's global route
       overflowed by 1,424.
     - high
     - The spine widens to 89.76 um and the north pins keep to its width.
       Partitions 1 and 3 sit under 0 and 2, with a south spine of logic
       between them (row DR-8). The top's Metal2 and Metal3 give up less to
       the cells' pins (0.4 and 0.35, against 0.65 and 0.5 in the
       partition), since the top's rows are sparser. The edge channels hold
       the source links' port and hold buffers and are 29.76 um wide. Global
       route then converged without overflow.
     - runs global-route-3 and route-3
