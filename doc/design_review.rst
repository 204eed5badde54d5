Design review
=============

Each row is a fault that was found by reading the plan against the
requirements and working a concrete case through it. Rows DR-1 to DR-8 come
from the review of the first plan. Rows R2-1 to R2-4 come from a second review
of the plan after those fixes. Every fix is part of "Shilka-EVB specification"
and "Interfaces and registers". The covering tests are named by bench and run.
Rows L-1 to L-6 were found by routing runs and sign-off, not by reading.
Rows R3-1 to R3-7 come from a review of the top's placement by clock domain
and of the word stage (rows L-3 to L-6), which read only the requirements and
the changed plan. Rows V1-1 to V1-4 come from a review of the release 1.0
run's records (its run record, path excerpts and sign-off figures), and each
is closed by a run of release 1.1. Rows V1-5 to V1-8 were found by the runs
of release 1.1 itself.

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
