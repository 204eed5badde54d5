Integration notes
=================

Shilka-EVB sits between the chip's sixteen front-end link receivers, the
serializer that takes its event stream off chip, and the chip's control bus.
It is delivered as one hard block (``shilka_evb``) that contains four copies of
the hardened partition ``evb_group``. Its ports, formats, registers and resets
are specified in "Interfaces and registers", and its floorplan and budgets in
"Shilka-EVB specification". These notes collect what the chip has to do to
use it.

Clocks
------

The three clock ports are asynchronous to each other, and the chip's
constraints must treat them so.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Shares its root with
   * - ``core_clk``
     - 103 MHz
     - the link receivers and the logic that drives ``spill_gate``
   * - ``out_clk``
     - 125 MHz
     - the serializer
   * - ``reg_clk``
     - 20 MHz
     - the control bus

Every port budget of the block counts from the mean arrival of its clock at
the block's registers, not from the clock port. The block keeps its insertion
delay at most 5.1 ns from each clock port (4.8 ns planned for the core clock).
The chip must balance the link receivers and the serializer to the same mean
arrival, so that the budgets on both sides of each port add up to one period.
The block's insertion delay and skew are measured by the clock tree reports of
its sign-off, and the Liberty views carry them.

The budgets assume a ``sg13g2_buf_4`` driving each input and 20 fF on each
output. A neighbor with a weaker driver or a heavier load must recheck its
side. ``spill_gate`` is timed as a core-domain input with 5.3 ns of external
delay, so a gate from outside the chip must be synchronized to ``core_clk``
before it reaches the block.

Front ends
----------

Each link carries one byte per transfer on a valid/ready pair in the core
clock domain. A front end sends fragments back to back, each a 4-byte header
(most significant byte first) followed by the payload. The header holds the
event count in bits 31:16 and the payload length in bytes in bits 15:0. The
exact format is in "Interfaces and registers", section "Fragments on a source
link".

Front ends must keep these rules:

- While ``spill_gate`` is low, never pause for 16 or more consecutive core
  cycles inside a fragment. After a core reset the block finds the fragment
  boundary from such a gap, so a longer pause in mid-fragment would then be
  taken for a boundary. During the spill pauses of any length are allowed.
- Keep payloads at or below 2,036 bytes. Longer fragments are consumed and
  dropped.
- Send counts in increasing order (modulo 65,536), and keep every source within
  the admission window (WINDOW, 1,024 counts after reset, at most 16,383) of
  the others. A header outside the window is dropped.
- Send each fragment before its event is walked. A header whose count the walk
  has already compared is dropped as stale, and a fragment still arriving when
  its count is walked (after WALK_TIMEOUT) is stored and then freed as stale.
  Neither counts as a drop.
- Send each count at most once per source. A second fragment with the same
  count is freed as stale.

The block throttles each link with ``src_ready`` when a partition's four
sources together need more than one stored line or more than one header in
two cycles, for example with many short fragments. A front end needs enough
buffering for that.

The window only guards against a corrupted header far from the current
counts. One that lands inside the window still moves the walk end, and a
series of them can carry the window base away from the walk, as described in
"Shilka-EVB specification", section "Known limitations". Control software can
compare WINDOW_BASE of each partition with the next count in WALK_STATUS
between spills, and give a core reset if they drift apart.

Pins and neighbors
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - sources 1 to 8
   * - East
     - sources 9 to 16
   * - North
     - event output and register port
   * - South
     - clocks, resets, spill gate and scan

The link receivers of sources 1 to 8 belong west of the block and those of 9
to 16 east of it, the serializer and the control bus north of it. The pin
order file lists, for every port, its edge, layer and position, so that the
neighbors can place their pins to match.

Power
-----

The block has one supply, ``VDD``, with its ground ``VSS``, and no power
domains. Its supply pins are the TopMetal2 straps of its own grid. The chip
joins them from its own TopMetal2 power, and keeps other TopMetal2 wires out
of the block's area. The block uses no layer above TopMetal1 for signals.

On TopMetal2, lines wider than 5 um must keep 5 um apart where they run side
by side for more than 50 um (the kit's rule TM2.bR). This holds for the chip's
straps and rings where they run beside the block's straps along its edges as
much as inside the block.

The block's static IR drop limit of 2% per rail is measured from its supply
pins. The chip's own drop down to those pins comes on top of it.

Resets
------

The block has one active-low reset for each clock domain. The effect of each
reset alone is given in "Interfaces and registers", section "Resets". For the
chip:

- Hold every reset low for at least 400 ns.
- Keep all three clocks running while any reset is held. A reset reaches the
  other domains through synchronizers, and a domain whose clock is stopped sees
  it only when the clock starts.
- At power-up, assert all three resets together and release them in any order.
- A reset of one domain alone is allowed at any time. A core reset is best
  given between spills, with ``spill_gate`` low. During a spill every source
  port discards the rest of the spill, because it waits for the gate to fall
  before it looks for a fragment boundary.
- The front ends need not be reset with the block.
- Hold ``scan_en`` and ``test_mode`` low in functional operation. In test mode
  the reset pins act directly, without the synchronizers.

Hand-off views
--------------

``make`` builds every view from the routed databases of the partition and the
top. Netlists, GDS and SPEF are never kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Status
   * - GDS
     - top, with the partitions merged in
     -
     - produced by the flow from the routed database
   * - LEF abstract
     - top and partition
     -
     - produced by the flow from the routed database
   * - Liberty timing model
     - top and partition
     - slow (1.08 V, 125 C) and fast (1.32 V)
     - produced by the flow from the routed database
   * - Verilog netlist, with scan
     - top and partition
     -
     - produced by the flow from the routed database
   * - SPEF
     - top and partition
     - slow and fast
     - produced by the flow from the routed database
   * - SDC
     - top and partition
     - ``func`` and ``shift``
     - written by the flow from the constraints of each mode
   * - Pin order for the neighbors
     - top
     -
     - produced by the flow from the routed database
   * - Rebanked memory map
     - partition
     -
     - "Shilka-EVB specification", section "Memory map", and below

Reading the memory map
----------------------

The store can only be read through the walk, so the map is used in a
simulator, on a netlist or RTL, to see what a partition holds. On silicon the
registers FREE_PAGES, WINDOW_BASE and QUEUE_DEPTH show the state. FREE_PAGES
leaves out the pages reserved for fragments still arriving, and QUEUE_DEPTH
counts such fragments before their entry is written.

Source s (1 to 16) belongs to partition g, the integer part of (s - 1) / 4,
as local source k = (s - 1) mod 4. To find its fragments:

1. Read the queue of local source k in the index macro of ``u_group<g>`` (the
   ``evb_index_ram`` wrapper). Entry j of the queue is at address 128 k + j.
   The queue's read pointer and depth are flops in ``evb_index``. The read
   pointer has already passed the entries loaded into the two head flops, so
   the queue begins up to two entries before it. Those entries are still in
   the macro.
2. Split each entry into the event count (bits 31:16), the first page
   (bits 15:8) and the line count (bits 7:0).
3. Line i of page p is at line address a = p L + i, with L = 1,024 / PAGES
   (16 at the chosen 64 pages). Bit 9 of a selects the bank (``evb_store_bank`` of bank 0
   or bank 1) and bits 8:0 give the macro address.
4. After L lines, the next page of the chain is in the link table of
   ``evb_page_alloc``, at the entry of the current page.

Inside each wrapper the kit's macro is the instance ``u_macro``, and the kit's
simulation model keeps its array in ``u_macro.i_SRAM_1P_behavioral_bm_bist.memory``.

For example, source 7 is local source 2 of ``u_group1``, so its queue starts at
index address 256. If the entry at address 261 reads 0x04D2_2603, it is a
fragment of event 1,234 with three lines starting on page 38 (0x26). At
PAGES = 64 those lines are at line addresses 608 to 610, which are addresses
96 to 98 of bank 1. The first of them holds the fragment's header word in
bits 63:32, with 0x04D2 in bits 63:48 and the payload length in bits 47:32
(13 to 20 bytes for three lines).
