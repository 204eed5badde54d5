Design review
=============

Each row is a fault that was found by reading the plan against the
requirements and working a concrete case through it. Rows DR-1 to DR-8 come
from the review of the first plan. Rows R2-1 to R2-4 come from a second review
of the plan after those fixes, and row R2-5 from a later reading of the
register bridge against the rule on foreign resets. Every fix is part of "Shilka-EVB specification"
and "Interfaces and registers". The covering tests are named by bench and run.
Rows L-1 to L-6 were found by routing runs and sign-off, not by reading, and
row L-7 by a stricter run of the kit's antenna deck on the final GDS.
Rows R3-1 to R3-7 come from a review of the top's placement by clock domain
and of the word stage (rows L-3 to L-6), which read only the requirements and
the changed plan. Rows V1-1 to V1-4 come from a review of the release 1.0
run's records (its run record, path excerpts and sign-off figures), and each
is closed by a run of release 1.1. Rows V1-5 to V1-8 were found by the runs
of release 1.1 itself. Rows S-1 to S-17, in the section below, come from a
review of the span limit on the window base of release 1.2.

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
   * - R2-5
     - R2-4 left the register bridge's held request and its result on their
       own domain's asynchronous reset, although the other domain takes them.
       A register reset that falls a few ns before the core edge that takes a
       write of 0x0000_0800 to 0x0140 (partition 1's WINDOW) clears the held
       bits while that edge samples them, so with path delays the write can
       land on 0x0100 or on a register that the host never named. A core
       reset just before the register edge that acknowledges a read mixes
       zeros into ``reg_rdata``.
     - high
     - The held request and the result have no reset. Each is loaded with
       its toggle's flip and read only behind it, so a reset of the side that
       wrote it leaves it as it was, and an access takes effect whole or not
       at all.
     - bench ``evb_reg_port_tb`` (``make check-reg-port-resets``), seen
       failing on both faults (``make test-check-reg-port-resets``)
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
   * - L-3
     - The spine above the band held 1,275 cells, the core side of the
       register port and about 200 event FIFO flops among them, so the
       register file's write data to the four partitions and their read
       results climbed the spine and came back down. At the band's edge 216
       upright wires crossed a mouth of about 300 tracks, and the global
       router sent 301 nets 3.5 to 4 mm round partition 0 or 2 through the
       edge channels and the north margin (86 slew and 32 load misses at
       sign-off).
     - high
     - The top is placed by clock domain and function. An exclusive north
       spine region holds only the register port's register side and the
       output stage, with the logic that feeds only them, and every
       core-domain register lies in the band. The spine's lowest 60.48 um
       has no rows.
     - floorplan check in CI (nets across the mouth at most half its upright
       tracks, no cell in it), run global-route-4
   * - L-4
     - The event FIFO's read pointer, its 16-to-1 multiplexer and the
       ``evt_data`` register shared one ``out_clk`` cycle across the 800 um
       from the band to the north pins, and ``evt_ready`` reached back into
       the FIFO's pop in the same cycle. Sign-off read -0.771 ns.
     - high
     - A word stage beside the storage registers each word, and the output
       stage at the pins takes it into its output register or one skid
       entry, behind a ready that comes from a flop. The read latency rises
       from one to two ``out_clk`` cycles.
     - top bench, runs frames (case stall_release) and workload, run
       global-route-4
   * - L-5
     - The band's top row under partitions 0 and 2 ends 2.94 um below the
       partition, and the TopMetal1 straps keep their spacing to the
       partition's own, so that row's upper VSS rail had no via between the
       edge channel and the spine and dropped 10.0 mV (0.835%, against the
       top's 0.8%).
     - medium
     - Under each strap that misses a rail by less than two rows, with no
       other via on the rail within a strap pitch, a Metal2 jumper joins the
       rail to the next rail of its net that the strap reaches (45 jumpers).
     - sign-off IR drop of the top, ``make ir-regions``
   * - L-6
     - The south pins clustered at the ends of a 300 um span over
       partitions 1 and 3, with ``scan_in[16]`` to ``[19]`` one track from
       the ``reg_clk`` and ``out_clk`` pins, whose nets carry the tree's
       wider rule, and the top's chains started 1.1 to 1.4 mm from their
       pins. Detailed routing of the repaired top stalled on those nets and
       stopped with six pins never reached.
     - medium
     - The south pins lie within the south spine, the clock pins on track
       with 3.84 um clear on either side and the others two tracks apart.
       Each top chain is stitched from the register nearest its scan input.
     - floorplan check (pin sides, chains), run route-5
   * - L-7
     - On release 1.5's top GDS, 24 partition inputs (``csr_wdata``,
       ``csr_addr`` and ``csr_write`` of partitions 1 and 3 the worst) carry
       up to 656 times their gate area in metal up to Metal4, against 200.
       The top's wire reaches the partition's pin on Metal4 before a higher
       layer joins it to the driver and its diode, and the gates inside have
       no diode of their own. check_antennas, which sign-off runs, passed
       them: the partition's abstract gives no gate area.
     - high
     - Each partition input has a diode beside its pin and beside each gate
       that it drives, each seated at its point by shifting its row's cells,
       and global route adds one beside each gate that repair puts on an
       input; each SRAM input that logic drives has one too. The project's
       check runs the kit's antenna deck on both levels' GDS in a copy that
       counts a diode only from the layer that joins it.
     - ``make check-antenna-gds`` (fails on release 1.5's top on the same
       24 nets), ``make test-check-antenna-gds``, record antenna-gds-1
   * - R3-1
     - A filler owed to a stalled port was lost. With the output register on
       a word of event k that is not its last, ``evt_ready`` low from before
       ``core_rst_n`` falls until the next event's first word has reached the
       output side, the filler condition ended with the core reset, and the
       next event's words followed event k's word with no ``evt_last``.
     - medium
     - The output stage keeps the filler owed until the port takes it, and
       the skid entry empties into the output register only when no filler
       takes the port.
     - top bench, run reset_alone (stalled port across a core reset)
   * - R3-2
     - The band's bottom row under partitions 1 and 3 would lie 0.42 um from
       the partitions, with its VSS rail beyond the straps and no jumper on
       that side.
     - none
     - Not a fault of the layout: rows within 1 um of a partition are cut,
       so the band's lowest row starts 4.20 um above partitions 1 and 3 and
       both its rails lie on straps. The specification now says so.
     - ``make ir-regions`` on the top's sign-off run
   * - R3-3
     - A spine's mouth without rows is a gap of 89.76 um between partitions
       0 and 2 that holds no logic, so a plain channel wider than the 30 um
       limit.
     - high
     - The mouth keeps its rows inside the north spine's fence, so it holds
       only the spine's own cells. The nets across the band's edge stay
       counted against half the mouth's upright tracks.
     - floorplan check in CI
   * - R3-4
     - The core-reset row of the interface said only that the write side
       clears, and "has sent part of an event" left open whether a word shown
       but not taken counts. A bench written from it could expect the wrong
       words.
     - medium
     - The row gives which events and words are lost and when the filler
       follows.
     - top bench, run reset_alone
   * - R3-5
     - Nearest-first stitching from the south edge could end the out_clk
       chain on an ``evt_*`` register or the register chain on a
       ``reg_rdata`` register, each of which drives a port of its own.
     - medium
     - The stitch takes the chain's last register first: the one nearest the
       scan output pin that drives no port and is no synchronizer's first
       stage.
     - floorplan check in CI (chain end rule, with its bad case)
   * - R3-6
     - The edge channels may get no TopMetal1 strap at a 50.4 um pitch, so
       their rails would have no guaranteed feed.
     - none
     - Not a fault of the layout: a Metal2 pair along each channel's edges
       joins the channel's rails to the band's, and the west channel also
       carries a strap of each net.
     - ``make ir-regions`` on the top's sign-off run
   * - R3-7
     - Off-by-one wording: the skid entry leaves at the second edge after
       ``evt_ready`` rises, not the first; the words held back while the port
       stalls; the clock pins' positions on the track grid.
     - low
     - Reworded, and the clock pins' x positions given.
     - review of the text
   * - V1-1
     - The top's worst ``out_clk`` setup path, from the FIFO's read pointer
       to the word register, met by 0.1 ps. It took 7.32 ns of the 8 ns
       period for one choice among 16 entries: the pointer drove 124 fF at
       0.78 ns of slew, its select reached the 66 bits through seven
       fanout buffers of drive 1 and 2 (one drove 141 fF at 0.72 ns), and a
       ``nand3_1`` drove 101 fF at 1.39 ns, because the storage and the
       multiplexer had no group and spread over 1.6 mm of the band.
     - high
     - The FIFO's storage, multiplexer, read side and word stage form one
       group in an exclusive region under the mouth. The multiplexer is cut
       into nine slices, each with its own copy of the pointer, the flags in
       a slice of their own. The one- and two-drive buffers stay out of the
       top's repair, since fanout repair strings them while the slew stays
       under the 2.5 ns Liberty limit. Every register of the output stage
       sits in the north spine with the ``evt_ready`` logic that loads them:
       a list entry that named the open-event flag without the cell-type
       suffix had left it, the owed filler and that logic in the band, about
       1 mm of wire from the pin and back, and the floorplan now stops on an
       entry that names no register. Target: ``out_clk`` setup of at least
       +1.0 ns at sign-off.
     - top sign-off of release 1.1 (runs/release-3.rst, runs/release-4.rst);
       ``runs/excerpts/shilka_evb-out_clk-*.txt``
   * - V1-2
     - The flow read +0.208 ns of ``out_clk`` setup at global route where
       sign-off read 0.000 ns extracted. Its layer table had no TopMetal1
       row, though the top routes signals on it, half the real Metal5
       capacitance and a flat 1.11 and 0.89 scale of resistance and
       capacitance, while sign-off's corners differ in capacitance only.
     - medium
     - The table is fitted per level, layer and corner to sign-off's
       extraction of the 1.0 layouts, net by net (scripts/rc_fit.py), and the
       repair margins at global route are set from the measured spread.
     - ``make correlation`` on the 1.0 layouts and on release 1.1's
       (runs/rc-calibration-1.rst, runs/release-4.rst); on release 1.1's the
       top's ``core_clk`` and ``out_clk`` miss the limit by 126 and 72 ps on
       the flow's pessimistic side, a listed miss
   * - V1-3
     - The hand-off SDCs sourced a procedure of the sign-off installation to
       compute the port budgets, so they could not be read by chip
       integration.
     - medium
     - A generator writes one SDC per level, mode and corner with every
       budget resolved to numbers from the final layout. ``make handoff``
       compares every port path's slack with the project's own constraints
       within 1 ps and fails on an SDC that reads any file outside the
       hand-off folder.
     - ``make handoff`` and its bad cases in ``make test-handoff``
   * - V1-4
     - The ECO stage stopped in detailed routing: in the flow's database with
       DRT-1010 on 24 nets, and from its DEF with DRT-0206 on the scan-input
       nets. The extraction that the ECO ran first in the routing session
       rewrites the routed wires and drops the router's patches.
     - medium
     - The extraction runs in a stage of its own, and the ECO repairs and
       routes again only the nets that it changed, in the routed database.
       It is the last stage of the top's chain, so the final layout always
       passes through it, and it stops on any router violation. A cell that
       it resizes is released from FIRM before legalization.
     - runs/eco-1.rst and release 1.1's release run (runs/release-4.rst)
   * - V1-5
     - The top's worst ``core_clk`` path at sign-off was the CSR's 32-bit
       event counter, a ripple of about 30 gates with 8.59 ns of data path
       (+0.155 ns), after the ECO had repaired it from -0.201 ns.
     - medium
     - The counter is split at bit 16. The upper half counts on a register
       that is set one count ahead, exactly when the lower half is all ones,
       so no carry runs through more than 16 bits. Value, timing and the
       register map are unchanged.
     - released benches unchanged; ``make check-event-counter`` (a proof by
       k-induction) and its bad case
   * - V1-6
     - Legalization after repair at global route moved every cell, so the
       repair buffers pushed logic and clock buffers up to 300 um along the
       ten-row strip between the FIFO read region and the north partitions
       (+9% of HPWL). In one build the worst ``core_clk`` path fell from
       +0.28 ns before repair to -0.93 ns after it.
     - high
     - Only the cells that repair added or resized move, and every other cell
       is held, as in the ECO. The strip is 15 rows high and the FIFO read
       region 55 rows.
     - runs/release-4.rst (global route of the development runs and of the
       release run)
   * - V1-7
     - The top's pins were placed from each build's placement, so release 1.1
       moved 117 north-edge and 23 south-edge pins from release 1.0's places.
     - medium
     - Every signal pin of the top is placed where the released order
       (doc/pins/shilka_evb.txt, release 1.0's) puts it, and the floorplan
       stops on a pin that the list and the design do not share.
     - ``make check-pin-order`` on the release run's layouts
   * - V1-8
     - Synthesis shared one inverter of each of 47 register-port registers
       between the port's hold logic in the north spine and the core side's
       capture in the band. Each sat in the band, so both its nets crossed the
       spine's mouth, and the top placed with 180 nets across it (bound 151).
     - medium
     - A plain cell driven only from the spine that feeds the spine joins
       it, which never adds a crossing.
     - ``make check-floorplan`` in CI and on the release run's placement

Span limit on the window base
-----------------------------

Rows S-1 to S-17 come from a review of the specification change that adds the
span limit on the window base for release 1.2. The review read the
specification change only, and none of the RTL: a first RTL draft of the
plain span rule was written beside it, and the RTL of the adopted rule after
it. It read in full
the requirements, the architecture plan and its design review, the change
itself, "Interfaces and registers" and "Protocol models". It read "Shilka-EVB
specification" in part (units and data flow, the partition pipeline up to
Rates, the walk sequencer, merge and framer, register port, Event counts,
Window base, Walk end, Clocking, Resets, Verification and Known limitations),
and the passages of "Integration notes" and of this table on the window and
the span (the notes on front ends and row R2-1). It did not read the RTL, the
reference model or the benches. It worked its figures with a short script of
its own that follows the header judgement as the change stated it, which is
not the reference model. Rows S-11 to S-17 are cases that it worked through
and found to hold. Unless a row says otherwise, WINDOW is 1,024, PAGES is 64,
C is the last count compared and a distance is (c - C) mod 65,536. The
traces named in the last column are partition cases of release 1.2
(``tests/cases/evb_group``), run after the case ``window`` in the partition
bench's window run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Headers refused for the span leave the window base behind. Count 999
       is stored and compared (C = R = 999), then the walk stalls while
       header-only fragments of every count from 1,000 to 19,000 arrive.
       1,000 to 1,063 fill the store, 1,064 to 17,382 are dropped for space
       and move R, and 17,383 to 19,000 are refused for the span. Once the
       walk resumes, every header from 19,001 on lies more than 1,024 above
       R = 17,382 and is a window drop, so the partition refuses nearly a lap
       of counts, where release 1.1 recovers.
     - high
     - Fixed by design, with the span hold. A header refused for the span
       that lies in the window of R and above it, or arrives while R is
       unset, sets the hold. While it is set, a header above R and 1 to
       16,383 above C is in the window at any distance from R, and the first
       one moves R and clears the hold. R stops at 17,382 with the hold set,
       and header 19,001, arriving once C is 2,618, moves R and is admitted.
       The hold shows in no register.
     - release 1.2 partition case span_stall, and top bench, run
       span_rejoin (the walk resumed with the hold set, up to the event of
       the header that it admits)
   * - S-2
     - With C held and R unset, a stale header sets R anywhere. Partition 1
       has had no header since the core reset while the walk compared up to
       1,000, and partition 0's R is 1,010. A corrupted header of 33,775 (32,775 above C) is stale but sets
       R, so the walk end jumps to 33,775 and the sequencer builds over
       32,000 empty events, the next spill's headers read as at or below C,
       and the partition refuses its own header 1,011 as a window drop.
     - high
     - Fixed by design. Once a request has been compared, a header at or
       below C is stale and leaves an unset R unset, so 33,775 is counted as
       stale and 1,001 then sets R. Setting R to C at each compare was not
       adopted (row S-3). Making such a header a window drop instead would
       change the released partition case reset, so it stays stale.
     - release 1.2 partition case span_unset
   * - S-3
     - A window base left behind by the walk breaks the bound of the span.
       Partition 1's last header is 1,000 and the walk compares on to 3,000,
       so header 3,001 is 2,001 from R and a window drop, like every later
       one. With C = 1,000, R at 17,383 in partition 0 and at 50,150 in a
       partition quiet since that count, the modulo maximum is 50,150 and
       1,001 to 17,383 are not built. At 50,151 the two are exactly 32,768
       apart.
     - medium
     - Not fixed, listed under "Known limitations" with these cases. Release
       1.1 leaves such a partition behind in the same way. The fix proposed,
       R set to C at each compare, changes R at every compare, which the
       partition shows on ``walk_last_event`` and WINDOW_BASE, and with it
       released cases of both benches. Every claim about the span is limited
       to a partition whose R lies 0 to 16,383 above C.
     - none (behavior of release 1.1)
   * - S-4
     - "A legitimate spill is never refused" rested on premises that nothing
       states or enforces. If the walk of the spill before ends at C = 989
       because counts 990 to 999 arrive after the next rise of the gate or
       are never sent, headers 17,373 to 17,381 of the second of two
       8,191-count spills lie 16,384 to 16,392 above C and are refused.
       WALK_ENABLE at 0, ``evt_ready`` held low or a long WALK_TIMEOUT do the
       same, and "whatever WINDOW is" and "taken in full" claimed more than
       the span gives.
     - medium
     - Fixed in the text. "Spill gate and the walk" and "Integration notes"
       make the premise a requirement. No header of two spills in a row is
       refused for the span if, when the last header of the second arrives,
       the walk has compared the count before the first header of the first.
       When it fails, headers beyond the span are refused until the walk
       comes within the span, and the span hold then lets R rejoin the
       headers. Software watches the FLAGS window bits and DROP_COUNT too.
     - release 1.2 partition cases span_longest and span_pair, and release
       1.4 partition case span_short_walk (the walk before ending at 989)
   * - S-5
     - A window base that crept before the first compare refuses more than
       the text said. Legitimate headers run from 1,000 while a corrupted
       run (2,000, 3,000 and on to 20,000) carries R to 20,000. Once C is
       1,000, headers 1,001 and 5,000 are window drops and those from 18,976
       up are refused for the span, so the partition loses its legitimate
       fragments while the walk builds about 19,000 events. The text said
       that headers above R "wait" and left out those below it.
     - medium
     - Not fixed, listed under "Known limitations" with the corrected text.
       Such a partition refuses every header that is not both within WINDOW
       of R and at most 16,383 above C, the legitimate headers more than
       WINDOW below R among them. A span measured from the lowest count
       admitted before the first compare needs a 16-bit register, and pulling
       R back at the first compare changes R.
     - none
   * - S-6
     - Distance 32,768 was called "at or below C", while "Event counts" makes
       neither count below the other there. With C = 1,000 and R unset,
       header 33,768 could be read as stale or as a plain drop. Two
       ``walk_last_event`` values exactly 32,768 apart have no modulo
       maximum.
     - medium
     - Fixed in the text. "Event counts" defines c as at or below C when the
       distance is 0 or at least 32,768, which is the design's stale test
       (bit 15 of the distance, or a zero distance). The walk end takes the
       modulo maximum, and two values exactly 32,768 apart have no defined
       maximum. That needs a partition whose R lies outside the span of the
       walk (rows S-3 and S-5) and is listed under "Known limitations".
     - release 1.2 partition case span_unset, with a header exactly 32,768
       above C, and release 1.4 partition cases count_distances, count_half,
       count_race_kept and count_race_lost (headers and heads at 32,768)
   * - S-7
     - The collision row judged a header against the C from before a compare
       "in the same cycle", which the ports do not show. With C = 1,000 before
       the request of 1,001 and R = 17,000, header 17,384 is refused for the
       span against 1,000 and admitted against 1,001.
     - low
     - Fixed in the text, in port terms as the released row of a header
       meeting its own count. A header whose last byte arrives within the
       admission pipeline's few cycles of a request's ``walk_sum_valid`` may
       be judged against either count, and either outcome is allowed.
     - release 1.4 partition case span_sweep (a header's last byte swept
       across a compare, either outcome allowed)
   * - S-8
     - The example "the walk has compared 1,124 and headers of 2,233, 3,233
       and onward" gave no R. With R at 1,124, header 2,233 is 1,109 from R
       and a window drop, and R never follows.
     - low
     - Fixed in the text. R is 1,233, a stored fragment of that count, as in
       trace window_creep. R then follows to 17,233 (16,109 above C), and
       18,233 (17,109 above C) and every later header of the run are window
       drops.
     - release 1.2 partition case window, trace window_creep
   * - S-9
     - Only two documents changed. "Protocol models" still said that no span
       rule is built and expected R to follow the window_creep headers, and
       its model checked another rule (a span from the walk base, SPAN_LIMIT
       1 and WINDOW 1 in a 16-count space). "Integration notes" gave only the
       window, this table had no row, and the FLAGS window bits now also mean
       a header beyond the span.
     - medium
     - Fixed in the text. "Protocol models" says that the proposal is adopted
       in release 1.2 in another form. "Integration notes" give the span, the requirement on the walk and
       the FLAGS and DROP_COUNT check, and the FLAGS and DROP_COUNT rows name
       the span. The ID register reads 0x4556_4201 in both releases, because
       release 1.2 changes only the partitions, and "Known limitations" lists
       it. From release 1.4 the message model runs on the adopted rule
       ("Protocol models") and finds no error in it.
     - review of the text
   * - S-10
     - The reset row said only that the span waits for the first compare.
       With C = 1,000 and R = 1,500 before a core reset, a header of 17,384
       whose first byte comes in the first cycle after the reset goes to the
       boundary hunt and sets no counter. Header 20,000 after the hunt sets R and is admitted
       whatever C was, and 1,001 is then a window drop.
     - low
     - Fixed in the text. A core reset clears C, R and the span hold. Bytes
       right after it go to the boundary hunt, and the first header after the
       hunt sets R as after any core reset, until the first compare.
     - partition bench, run hunt (released case), and release 1.2 partition
       case window (a core reset after counts up to 2,583 were compared, then
       count 100 admitted)
   * - S-11
     - Count wrap with C and R on either side. With C = 65,000 and R = 200,
       header 15,847 (16,383 above C) is judged by the window of R and 15,848
       (16,384) is refused for the span. With C = 100 and R = 65,400, header
       600 is admitted and moves R.
     - none
     - Holds as written. The distance is a 16-bit difference, so the wrap
       needs no logic of its own.
     - release 1.2 partition case span_pair, second half (C = 60,000, the
       last header inside the span at 10,847 and 10,848 a window drop)
   * - S-12
     - Classification at distances 0, 16,383, 16,384, 32,767, 32,768 and
       65,535 with C = 1,000 and R = 1,500, at WINDOW 1,024 and 16,383, and
       the two-bit test (bits 15:14 of the distance are 01 exactly from
       16,384 to 32,767).
     - none
     - Holds as written, with the definition of row S-6 at 32,768.
     - release 1.2 partition case window, trace window_creep (distances
       17,109 to 32,109, then 33,109 and up), and release 1.4 partition
       cases count_distances (16,383, 16,384, 32,767, 32,768 and 32,769)
       and count_half
   * - S-13
     - The derivation of SPAN from SPAN + WINDOW at most 32,767. With R at
       most 16,383 above C and a header at most 16,383 above R, the header is
       at most 32,766 above C.
     - none
     - Holds. Two wording fixes: the bound holds for a partition whose R
       lies 0 to 16,383 above C (rows S-3 and S-5), and "the window test and
       the stale test never take one count for both ahead and behind" now
       reads "no header can move R to a count that reads as below C".
     - release 1.2 partition cases span_harm and span_longest
   * - S-14
     - The arithmetic of every example (9,190 - 1,000 + 1 = 8,191,
       17,383 - 999 = 16,384, 17,507 - 1,124 = 16,383 and the others).
     - none
     - Holds, apart from the missing R of row S-8.
     - review of the text
   * - S-15
     - WINDOW written mid-spill with C = 1,000. Raised from 1,024 to 16,383
       with R = 1,500, header 17,383 moves R to the edge of the span and
       17,384 is still refused. Lowered to 16, the window of release 1.1
       returns, and the span is unchanged.
     - none
     - Holds as written. The span does not depend on WINDOW.
     - review of the text
   * - S-16
     - A header beyond the span meeting a full store or queue, another
       header, a compare or a core reset.
     - none
     - Holds as written. The window drop takes precedence over drops for
       space, queue and length, and the span hold is now given for it. The
       order of two headers judged one after the other can decide a window
       drop as well as a drop for space (C = 800, R = 1,050, headers 2,000
       and 900), and "Admission and drops" now says so. Rows S-7 and S-10
       cover the compare and the reset.
     - release 1.2 partition case window, trace window_creep (headers beyond
       the span with the store full)
   * - S-17
     - The window drop chosen over judging the fragment and keeping R.
     - none
     - Holds. A fragment judged as before would hold its pages above R until
       a header inside the span moved R past it. Two gaps are fixed in the
       text. Such a fragment lies above the walk end only in the partition
       with the highest R, and both outcomes leave R behind a legitimate
       stream of headers without the span hold (row S-1), which the text now
       names and adds to the window drop.
     - release 1.2 partition cases window and span_stall

Clock power recovery
--------------------

Rows P-1 to P-6 come from a review of the plan of release 1.3 ("Integration
notes", the plan of release 1.3, now section "Clock trees and clock
power", and the clock transition
paragraph of the specification's "Clock insertion and skew"), before the
first full run of either level. The review read the requirements, the
architecture plan and its design review, the plan, and for context the
released specification and integration notes. It also read the flow's clock
tree scripts, settings and constraints, and the clock tree stage's reports
of the chosen candidates and of release 1.2. It ran its own probe scripts on
copies of the candidates' databases at all three corners, the flow's
partition view script on the chosen partition's tree, and the top's clock
tree stage with those views. Rows P-5 and P-6 rest on reasoning, the others
on those runs and reports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Nothing holds the partition to its own budgets of 3.2 ns insertion and
       0.35 ns skew. Flat timing judges only the 5.1 ns and 0.7 ns limits,
       and the flow's clock report only prints the partition's skew. The
       chosen tree reads 0.272 ns at the clock tree stage, and release 1.2's
       rose by 0.041 ns from that stage to the final layout, which would put
       release 1.3 at about 0.31 ns.
     - moderate
     - Sign-off's ``clock_latency_ns`` and ``clock_skew_ns`` of the partition
       are goals of the partition's sign-off at 3.2 and 0.35 ns, and the record
       gives the flow's final clock report, which counts the macro clock
       pins too.
     - sign-off of release 1.3's partition (goals): 1.791 ns and 0.293 ns, and
       the flow's final report 0.293 ns with the macros (record release-6)
   * - P-2
     - With four-drive leaves the macro clock pins arrive after the flops
       (lagging their mean by 0.076 to 0.161 ns), where release 1.2's bank 0
       led. The balance step then chases the index macro and adds seven
       delay cells to the flops. Hold at the macro inputs worsens before
       repair (-0.554 to -0.634 ns at ``u_arb.u_bank0.u_macro/A_DIN[36]``),
       hold buffers rise from 268 to 301, and the read path loses 0.116 ns
       of setup slack (1.266 to 1.150 ns).
     - moderate
     - The balance aims at the latest flop (``cts_balance_to_flops``) and
       leaves the later macros where they are; the lag stays inside the
       0.35 ns budget, and the specification's macro paragraph now gives it.
       The hold buffers and read-path slack are compared in the record.
     - release 1.3's partition: macros 0.018 to 0.090 ns after the flops'
       mean on the final layout, 298 hold buffers (release 1.2: 281), setup
       +0.554 ns and hold +0.062 ns at sign-off (record release-6)
   * - P-3
     - The tree builder clusters only the sinks at a clock's root. Every
       gated net (95 in the partition, 32 at the top) and the top's
       ``out_clk`` and ``reg_clk`` get the tree buffer as their leaves: 416
       of the partition's 610 leaves stay ``sg13g2_buf_8``, and the top's
       FIFO entries hang on ``sg13g2_buf_8`` and ``sg13g2_buf_16`` leaves.
       The plan's statements on the leaf buffer, the gated subtrees' saving
       (-40% and -29%, not the whole networks' -50% and -44%), the input
       capacitance (22% and 50% of ``sg13g2_buf_16``'s) and the two-drive
       buffer's saving were wrong.
     - minor
     - Every tree buffer whose loads are all sinks is sized down to the leaf
       buffer after the tree builder (``resize_clock_leaves``): 416 leaves in
       the partition, whose clock estimate falls from 4.880 to 4.581 mW. The
       plan's text is corrected.
     - ``scripts/clock_power.py`` on release 1.3's partition: 610 leaves,
       all ``sg13g2_buf_4``, gated subtrees and gates 1.220 mW (record
       release-6)
   * - P-4
     - The top's candidate was built on release 1.1's partition views.
       Release 1.3's views put the partition's flops 1.390 to 1.648 ns after
       its clock pin (release 1.1: 1.247 to 1.456 ns). On the candidate's
       tree without a new balance, 23 of 128 ``src_data`` pins fall under the
       0.07 ns hold margin (worst 0.060 ns at ``u_group1/src_data[7]``).
       Balanced again on the new views, the top's own flops read 2.090 to
       2.292 ns, the domain's skew with the partitions' flops 0.358 ns
       (release 1.2: 0.303 ns), and eight hold buffers go into the edge
       channels. Flat skew then comes to about 0.58 ns against 0.7 ns.
     - minor
     - The top is built on release 1.3's partition views, as the flow's
       order gives, and the plan quotes the domain's skew. Flat skew is
       judged by ``make flat-timing``.
     - ``make flat-timing`` on release 1.3's sign-off runs
   * - P-5
     - The plan put the on-chip variation of a longer clock path at 5% of the
       extra insertion. The early and late derates apply to launch and
       capture in opposite senses, so a path whose two branches both lengthen
       by an amount d loses 0.1 d, 0.012 to 0.018 ns in the partition.
     - minor
     - The sentence is corrected.
     - review of the text
   * - P-6
     - The flow's hold margins (0.08 ns partition, 0.07 ns top) and its fitted
       clock wire parasitics were measured on release 1.2's trees of
       sixteen-drive buffers. Weaker drivers make the arrivals more sensitive
       to the wire estimate, which already accounts for part of the top's
       listed correlation miss.
     - moderate
     - The margins stay, and release 1.3's sign-off hold and correlation
       figures are compared with release 1.2's in the record. In release
       1.3's release run, sign-off hold is +0.062 ns (partition) and +0.070
       ns (top); the top's global-route slack lies within 0.1 ns of
       sign-off's on every clock, and the partition's ``core_clk`` lies
       0.151 ns below it, listed as a miss. Release 1.4 fitted the
       parasitics again on its own trees: three fits were measured and none
       was taken (record rc-calibration-2); global route reads hold at most
       0.058 ns (partition) and 0.046 ns (top) more optimistic than
       sign-off, inside the margins. On release 1.4's layouts the
       correlation misses 0.1 ns on the partition's ``core_clk`` (+0.101 ns)
       and the top's ``core_clk`` and ``out_clk`` (-0.296 and -0.213 ns),
       listed in ``signoff/pending``; sign-off hold is +0.072 ns (partition)
       and +0.070 ns (top).
     - release runs of ``224fc5f`` and ``b361608``, ``make correlation`` on
       their layouts, record rc-calibration-2

Event counts and span tests of release 1.4
------------------------------------------

Rows C-1 to C-9 come from a review of release 1.4's count rule ("Event
counts") and of its new span and count tests, made before the release run.
The review read the requirements, the specification and the plan of release
1.4, and with them the walk engine, the allocator, the walk sequencer, the
reference model, both case generators and both benches. Row C-1 rests on two
partition cases run through the partition bench on the RTL of that time, and
the other rows on reading. Unless a row says otherwise, C is the last count
compared and a distance is (c - C) mod 65,536.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - During a compare the walk judged the first head entry against the
       request alone, by "below", and dropped the test against C, while
       "Index unit" makes a head stale when it is below the request or at or
       below C. A head at or below C that still waited for the background
       release when the next request was compared was then judged by the new
       request only. After a core reset, with WINDOW at 16,383 and headers of
       17,000 and 33,000 carrying R, source 0 stores a 255-line fragment of
       999, source 3 one of 1,000 and source 1 one of 33,768. Request 1,000
       frees the chain of 999, and request 1,001 is compared while that chain
       is still being freed. The head of 33,768, exactly 32,768 from
       C = 1,000, was kept and read 32,767 above C from then on: FLAGS read
       0x010 (model 0x030), FREE_PAGES 61 (62), STALE_COUNT of source 1 0
       (1) and its QUEUE_DEPTH 1 (0). With heads of 33,769 and 1,001 on
       source 1 instead (R carried on by 49,000 and 64,000), the head of
       33,769 lies 32,768 from request 1,001, so the source was absent and
       the stored fragment of 1,001 was freed as stale. The model frees both
       heads at the compare of 1,000. Commit ac7f709 closed only the case
       where the release is idle between two compares.
     - medium
     - Fixed in the RTL (commit 0030a05). The walk judges its heads against
       C in every cycle, also while the next request is compared, and a
       first head once found stale stays marked until its chain is freed.
       "Event counts" and "Index unit" state it, and "Interfaces and
       registers" gives it in "Walk protocol".
     - partition cases count_race_kept and count_race_lost, stale run; on
       the walk engine of b0a470c the first reads "register 01 reads
       00000010, expected 00000030" and the second "count 1001: summary
       present 0000, expected 0010"
   * - C-2
     - A stored fragment of the requested count is freed because of the
       entry in front of it. After a core reset a source holds 1,000 ahead
       of 33,768 and the first request is 33,768. The head of 1,000 is
       neither below the request nor equal to it, so the source is absent,
       and after the compare both entries are at or below C and are freed as
       stale. Event 33,768 goes out without a fragment that the partition
       stored, and only STALE_COUNT shows it. This needs R to creep before
       the first compare, a fragment kept a lap late, or a jump of the
       request.
     - low
     - Not fixed. The outcome is stated in "Event counts" and in the
       interface's "Walk protocol", and listed under "Known limitations",
       since each way to reach it is itself a listed limitation or a fault
       upstream.
     - partition case count_half, third part (the present outcome)
   * - C-3
     - The rule at 32,768 was not stated for heads where a bench writer
       reads. The interface's "Event counts" gives it for headers only, and
       its "Walk protocol" said that a head is stale against the request or
       C without the 32,768 case or the freed fragment of row C-2. "Walk
       engine" called a source absent when the count is above the request or
       the queue is empty, which left a head 32,768 from the request in no
       class.
     - low
     - Fixed in the text. "Walk protocol" gives the head rule, the test
       against C during a compare, the absent source and the freed
       fragment, and "Walk engine" calls a source absent when the entry
       taken holds another count, above the request or exactly 32,768 from
       it. "Event counts" keeps the single statement of the rule.
     - partition cases count_half and count_race_lost (behavior), review of
       the text
   * - C-4
     - The sequencer and the top's model disagreed on the walk end at
       32,768. The sequencer walked while (E - next) mod 65,536 was below
       32,768, so a next count exactly 32,768 below E was taken as above E
       and nothing was requested, while the model walks while E is not below
       the next count. After a core reset with R crept from 1,000 (the
       lowest count admitted) to 33,768, the RTL started no walk and the
       model walked.
     - low
     - Fixed in the RTL (commit 0030a05). The sequencer takes a next count
       at or below E by the test of "Event counts", 32,768 included, as the
       model does, and holds a count while a busy count is at or below it by
       the same test. "Event counts" and the interface's "Spill gate and the
       walk" state it. A top run at this distance would need 32,769 events,
       more than the top bench's event table holds.
     - ``make check-walk-seq-counts`` (bench ``evb_walk_seq_tb`` of the
       sequencer alone); on the sequencer of b0a470c it reads "walk end
       33768, next count 1000: no request within 100 cycles" and "busy count
       33769, next count 1001: request of 1001 while busy"
   * - C-5
     - Three or more ``walk_last_event`` values can have no modulo maximum
       although no two lie exactly 32,768 apart. With C = 40,000, R at
       40,000 and 56,000 in two partitions and at 8,000 in one quiet since
       that count, each value is below the next one round the circle. The
       sequencer's pair tree then takes 56,000 or 8,000 depending on which
       partition holds which value, so the walk either goes on or stops.
     - low
     - Not fixed, listed under "Known limitations" with this case. Like the
       pair exactly 32,768 apart, it needs a partition left behind by the
       walk (rows S-3 and S-6).
     - none
   * - C-6
     - Two clauses of the span hold have no outcome at the ports. While R
       is unset every header inside the span is in the window anyway, and
       the first one sets R and clears the hold. After a core reset R is
       unset and no count is compared, so the first header sets R and clears
       the hold whatever it held. A design that drops either clause passes
       every bench.
     - low
     - Stated under "Known limitations": the two clauses keep the flag
       defined and have no visible effect.
     - none (not visible at the ports)
   * - C-7
     - Span outcomes of "Requests that meet" that no partition case reached.
       A header that only the hold takes and that is then dropped for space,
       a full queue or its length must still move R and clear the hold, and
       every such header in the cases was stored. Two headers inside the span
       judged one after the other with the hold set (C = 4,000, R = 17,382,
       headers 20,000 and 18,000) have no case, nor has a last header byte
       of the next count swept across its compare.
     - low
     - Partly covered. Partition case span_hold_full takes header 21,382 by
       the hold alone with the store full. It is dropped for space, moves R
       and clears the hold, and header 25,000, 3,618 above the new R, is
       then a window drop. The two headers judged in one cycle and the sweep
       have no case, which "Known limitations" says.
     - partition case span_hold_full, window run; on a copy of the allocator
       that clears the hold only for an admitted header it reads "walk_last
       is 1/25000, expected 1/21382", and it fails on release 1.1's RTL
   * - C-8
     - At the top every span run drives the same headers into all four
       partitions, so the walk end never comes from a partition whose R the
       span held while another partition's R moved. No top run takes the
       span across the wrap of the count, and none sets the hold and then
       resets the core in mid-walk.
     - low
     - Not covered, listed under "Known limitations". A top run that sets
       the hold must walk some 16,000 empty events back to the headers, as
       span_rejoin does, and the hold changes only what a partition shows on
       ``walk_last_event``.
     - none (partition cases span_pair and span_stall cover each partition
       alone)
   * - C-9
     - Rows of "Span limit on the window base" named old coverage. S-7 said
       "review of the text" and S-17 a span_stall trace "to be written",
       though span_sweep and span_stall run. S-4 left out span_short_walk,
       S-6 and S-12 left out count_distances and count_half, and S-11 left
       out span_pair's second half, whose span runs from C = 60,000 across
       the wrap.
     - low
     - Fixed in the table. Rows S-4, S-6, S-7, S-11, S-12 and S-17 name the
       cases.
     - partition cases span_sweep, span_short_walk, span_stall, span_pair,
       count_distances, count_half, count_race_kept and count_race_lost
