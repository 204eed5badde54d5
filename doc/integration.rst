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
the block's registers, not from the clock port. The chip must balance the
link receivers, the serializer and the control bus to the same mean arrival,
so that the budgets on both sides of each port add up to one period. The
block keeps its insertion delay at most 5.1 ns from each clock port, and the
skew over all core-domain flops and macro clock pins at most 0.7 ns.

The table gives release 1.0's figures, measured on the final layouts of
both levels and read flat with sign-off's extracted parasitics (``make
flat-timing`` in its release run, record release-1 in "Runs"), as the late
arrivals at the slow corner with their spread, and the earliest early
arrival. The smaller clock trees of release 1.3 arrive later. Release
1.5's release run (record release-11) read ``core_clk`` between 1.845 and
2.544 ns over 15,409 sinks with a core skew of 0.504 ns, ``out_clk`` at most
1.231 ns and ``reg_clk`` at most 0.786 ns. "Releases" gives these figures
for each release.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay, slow corner
     - Spread (skew)
   * - ``core_clk``
     - 15,388 flops and macro clock pins
     - 2.079 to 2.561 ns (earliest 1.881 ns with the early derate)
     - 0.482 ns
   * - ``out_clk``
     - 134 flops
     - 1.210 to 1.297 ns (earliest 1.094 ns)
     - 0.087 ns
   * - ``reg_clk``
     - 95 flops
     - 0.839 to 0.898 ns (earliest 0.759 ns)
     - 0.059 ns

The mean arrivals that the port budgets count from are, at the slow and the
fast corner, 2.227 and 0.955 ns for ``core_clk``, 1.185 and 0.527 ns for
``out_clk``, and 0.814 and 0.346 ns for ``reg_clk`` (the top's sign-off in
release 1.0's run). The hand-off SDCs give the arrivals of the layout that
they were written from.

Port budgets
------------

Each budget is the external delay that the block allows on the chip's side of
the port, from the mean clock arrival at the block's registers. Every
minimum delay is 0 ns. The budgets assume an ``sg13g2_buf_4`` driving each
input and 20 fF on each output, at every corner. A neighbor with a weaker
driver or a heavier load must recheck its side. The block's side of each
budget, and how the budgets are split inside, are in "Shilka-EVB
specification", section "Budgets".

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget on the chip's side
     - Left inside the block
   * - ``src_valid[*]``, ``src_data[*]``
     - ``core_clk``, 9.708 ns
     - 3.9 ns input delay
     - 5.516 ns to the first register
   * - ``src_ready[*]``
     - ``core_clk``
     - 3.9 ns output delay
     - 5.516 ns from the last register
   * - ``spill_gate``
     - ``core_clk``
     - 5.3 ns input delay
     - 4.116 ns to its register
   * - ``evt_valid``, ``evt_data[*]``, ``evt_last``
     - ``out_clk``, 8.0 ns
     - 3.6 ns output delay
     - 4.16 ns from the output register
   * - ``evt_ready``
     - ``out_clk``
     - 3.6 ns input delay
     - 4.16 ns to its register
   * - ``reg_req``, ``reg_write``, ``reg_addr[*]``, ``reg_wdata[*]``
     - ``reg_clk``, 50 ns
     - 25 ns input delay
     - 23.5 ns
   * - ``reg_ack``, ``reg_rdata[*]``
     - ``reg_clk``
     - 25 ns output delay
     - 23.5 ns
   * - ``scan_in[*]``, ``scan_out[*]``
     - the chain's clock
     - half its period each way
     - the other half, less the uncertainty
   * - ``core_rst_n``, ``out_rst_n``, ``reg_rst_n``
     - asynchronous
     - none: asserted at any time
     - one period of its clock to its synchronizer
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     -

In shift mode (``shift``) every clock port runs at 25 MHz and every port,
the resets included, has 10 ns of external delay each way against its own
clock.

The setup uncertainty is 0.292 ns on ``core_clk``, 0.24 ns on ``out_clk`` and
1.5 ns on ``reg_clk`` (1.2 ns on each clock in shift), and the hold
uncertainty 0.05 ns; cell and wire delays take a 5% derate each way. Paths
between the clocks are bounded by the shorter period and have no hold
relation.

The constraints are delivered as one SDC for each level, mode and corner
(``shilka_evb.func.slow.sdc``, for example), and each one stands alone: it
reads no other file and calls no procedure, so any SDC reader can take it.
``make handoff`` writes them from the project's own constraints on the final
layouts, with every budget resolved to a number. The project's constraints
count a budget from the mean clock arrival at the block's registers, which
only a timer with the layout loaded can find. In the delivered files each
delay counts from the clock edge at the clock port instead, and carries the
arrival at the register nearest that mean. An input delay is the budget
plus the arrival, and an output delay the budget less it. The late arrival
goes into ``-max`` and the early one into ``-min``, as sign-off's timer
uses them for a delay that counts from a register's clock pin. The header
of each file names the register and gives both arrivals, read from the
final layout with the delivered SPEF of that corner. Their midpoint is
close to the mean arrival given under Clocks, which sign-off measured on its
own extraction (within 2 ps on the release 1.0 layouts).

For example, on the release 1.0 layouts the core clock reaches the top's
register nearest its mean at 2.337 ns late and 2.114 ns early at the slow
corner. ``shilka_evb.func.slow.sdc`` therefore gives ``src_data[*]`` an
input delay of 6.237 ns (``-max``, 3.9 + 2.337) and 2.114 ns (``-min``),
and ``src_ready[*]`` an output delay of 1.563 ns (``-max``, 3.9 - 2.337)
and -2.114 ns (``-min``). A chip that balances the link receivers to the
block's mean arrival sees the 3.9 ns of the table above.

``make handoff`` reads each file back alone in sta with the delivered
netlist and SPEF, and compares the setup and hold slack of every port path
with that under the project's constraints, in each mode and at each corner. It fails on a difference over 1 ps, and on a
delivered SDC that sources, opens or reads any file outside the hand-off
folder or runs a program. Because the arrivals follow the layout, the files
must be written again whenever the layout changes.

``spill_gate`` is a core-domain input, so a gate from outside the chip must be
synchronized to ``core_clk`` before it reaches the block. The source links run
from their pins through one buffer in the top's edge channel straight to the
partitions' input registers, which are clocked about 0.3 ns after the top's
mean arrival; their hold is met inside the block with buffers in the edge
channels, and the chip sees the budget above.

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
series of them can carry the window base up to 16,383 counts ahead of the
walk, as described in "Shilka-EVB specification", section "Known
limitations". Control software can compare WINDOW_BASE of each partition
with the next count in WALK_STATUS between spills, and give a core reset if
they drift apart.

Walk and span
-------------

Each partition refuses a header that lies more than 16,383 counts above the
last count that it has compared for a walk request ("Interfaces and
registers", section "Span limit on the window base"). The
chip must therefore keep the walk close enough to the headers. When the last
header of a spill arrives, the walk must have compared the count before the
first header of the previous spill. Two spills in a row that together span at
most 16,383 counts then lose no header to the span.

Anything that holds the walk back can break this requirement: WALK_ENABLE
(CONTROL bit 0) at 0, ``evt_ready`` held low, a long WALK_TIMEOUT (up to 1,048,575
core cycles, 10.2 ms, for each busy count), or spills that follow one another
faster than their walks. So can the last counts of a spill when they arrive
after the next rise of the gate or are never sent, because the walk of that
spill then ends below them. The walk requests at most one count in three core
cycles, so 8,191 counts take at least 24,573 cycles (238.6 us). An event of
sixteen one-line fragments is 35 words, so 8,191 of them take at least 2.29 ms
on the event output at 125 MHz.

When the requirement fails, the headers beyond the span are window drops, with
the window flag, drop flag and drop counter of their source, until the walk
comes within the span of them. The span hold then lets the window base rejoin
the headers, and admission resumes without a reset. The fragments refused
until then are lost.

Software should therefore read the window bits of FLAGS and DROP_COUNT of each
partition between spills, as well as WINDOW_BASE. A header refused for the
span sets the same flag and counter as a corrupted header outside the window,
so the two cannot be told apart there. Window drops while WINDOW_BASE lies
close to 16,383 above the next count in WALK_STATUS point to a walk held back
beyond the span. A WINDOW_BASE that stays more than WINDOW below the next
count to build while those of the other partitions move on means that the
walk has left the partition behind, and that its next headers will be window
drops ("Shilka-EVB specification", section "Known limitations"). A core reset
clears it. The ID register reads the same as in release 1.1, which had no
span limit, so software cannot tell from it whether the span applies.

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
order of each level is written from its final layout by ``make handoff``,
which fails when it differs from the committed lists. For each edge it gives
every pin in order along it, with its name, centre, layer and width, so that
the neighbors can place their pins to match. The flow of each level places
every pin from its committed list, which holds the released order (release
1.0's at the top), so a chip that placed release 1.0 keeps its wiring to the
block. The top's pins are on Metal3 on
the west and east edges, on Metal2 and Metal4 on the north edge and on
Metal2 on the south edge. On the
south edge the three clock pins keep at least 3.84 um clear on each side.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, with its ground ``VSS``,
and no power domains. Its supply pins are the TopMetal2 straps of its own
grid, which the partitions join from their TopMetal1 pins. The chip joins
them from its own TopMetal2 power, and keeps other TopMetal2 wires out of the
block's area. The block uses no layer above TopMetal1 for signals, and its
abstract leaves TopMetal2 open for the chip's power.

On TopMetal2, lines wider than 5 um must keep 5 um apart where they run side
by side for more than 50 um (the kit's rule TM2.bR). This holds for the chip's
straps and rings where they run beside the block's straps along its edges as
much as inside the block.

The block's static IR drop limit of 2% per rail is measured from its supply
pins. The chip's own drop down to those pins comes on top of it. On release
1.5's final layouts the worst drop is 0.080% on VSS and 0.065% on VDD, both
in the north spine, and 0.027% inside a partition (its release run, record
release-11 in "Runs").

The block's power at the typical corner (1.20 V, 25 C) is 100.87 mW in
release 1.5's release run (record release-11 in "Runs"): the top's own cells
take 17.23 mW and each partition 20.910 mW, from the partition's own
sign-off run. Sign-off computes it on the final netlists with extracted
parasitics and the activity of the sustained workload run of each level's
bench (``test=workload``, mode ``func``, every clock at its functional
period; 100% of the pins annotated at each level). Glitches are not counted, since
the activity comes from a simulation without cell delays. The top's clock
network takes 4.762 mW of its 17.28 mW, and each partition's 4.759 mW. In
release 1.0's run the three SRAMs of a partition took 6.18 mW, and leakage
was 0.007 mW for the top's cells and 0.006 mW a partition at this corner
(record release-1).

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

Scan chains
-----------

Scan is full scan, with every chain inside one clock domain, so no chain has a
lockup latch. In shift mode ``scan_en`` and ``test_mode`` are 1 and every
clock port runs at 25 MHz; each chain shifts from ``scan_in[i]`` to
``scan_out[i]`` on the rising edge of its clock. ``test_mode`` bypasses the
reset synchronizers, so the reset pins act directly, and holds every clock
gate open. Capture runs at the shift clock with ``scan_en`` low. All scan
pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Contents
   * - 4g to 4g + 3 (g = 0 to 3)
     - ``core_clk``
     - 745 to 747 each
     - partition ``u_group<g>``, four balanced chains
   * - 16, 17
     - ``core_clk``
     - 1,719 and 1,718
     - the top's core-domain registers, west and east of their median
   * - 18
     - ``out_clk``
     - 170
     - the output domain
   * - 19
     - ``reg_clk``
     - 95
     - the register domain

The longest chain sets the shift time: 1,719 cycles at 40 ns, or
68.8 us a pattern. The chains are flushed on the final netlists of both
levels in every release run (``make check-scan-shift``, the latest in record
release-11 in "Runs"). No test patterns were generated.

Hand-off views
--------------

``make handoff`` builds every view from the final layouts of the partition
and the top into the build folder's hand-off area, one folder a level, with
a manifest that lists each file with its size, the commit that made it and
the final databases that it was read from.
Each view is written in a tool session of its own, one corner at a time, and
read back in the tool that consumes it; the target fails when a view does not
load or when a port of the RTL is missing from the LEF or the Liberty. An
SDC must also give every port path the slack of the project's constraints
within 1 ps, as described under Port budgets.
Netlists, GDS and SPEF are never kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS, the top's with the partitions' GDS merged in
     - top and partition
     -
   * - LEF abstract: pins, obstructions by layer, TopMetal2 left open at the
       top for chip power
     - top and partition
     -
   * - Liberty timing model, every port's arcs with the three asynchronous
       clocks
     - top and partition
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Verilog netlist, logical and with supply connections for LVS
     - top and partition
     -
   * - SPEF
     - top and partition
     - slow, typical and fast
   * - SDC, every port budget resolved to numbers
     - top and partition
     - ``func`` and ``shift``, each at slow, typical and fast
   * - Pin order for the neighbors
     - top and partition
     -
   * - Rebanked memory map
     - partition
     - "Shilka-EVB specification", section "Memory map", and below

Sign-off state
--------------

Each release comes from one ``make signoff`` on a clean checkout of its
release commit, which rebuilds both levels from the RTL to GDS, and
"Releases" gives each release's run, figures and listed misses. Sign-off
gives SIGNOFF PASS for ``evb_group`` and for ``shilka_evb``: function on RTL
and netlists, equivalence, clock crossings,
setup and hold in both modes at the slow, typical and fast corners on
extracted parasitics, port budgets, slew, load and fanout, placement,
routing, antennas, the power grid and IR drop, DRC and LVS, and the die-area
goals. The project's own checks in the same make all pass: scan shift
through all 20 chains, four-state simulation, the event counter's proof,
flat timing across both levels with insertion and skew, the floorplan,
TopMetal2 spacing, antennas on the GDS of both levels, IR drop by region, the memory map, the withdrawn macro,
the pin order and the clock power by part. ``make handoff``
writes the views of both levels from these layouts, the stand-alone SDCs
included, and the pins of both levels stand in their released order
(``doc/pins``), release 1.0's for the top. The chip's own analysis of the
block should use the delivered SPEF and Liberty views at the same corners
and derates.

Sign-off does not check:

- the SRAMs' insides: they are the kit's macros, read by their LEF, Liberty
  and behavioral model. Their ``A_DLY`` inputs are tied to 1 as the datasheet
  says, which the model ignores;
- metal and active density: the block draws filler cells but no density
  fill shapes, and the chip's fill must cover the block;
- the partitions' insides in the top's DRC and LVS, where they are black
  boxes: each partition's GDS is checked in its own sign-off run and merged
  into the top's GDS afterwards;
- antennas across a macro's edge: sign-off's antenna check reads the routed
  database, where the partition's abstract gives no gate area and an SRAM's
  view leaves out its own wire (up to 41% of the limit), so it passes nets
  that break the rule in the GDS. The project's own ``make
  check-antenna-gds``, part of ``make signoff``, stands in for it (see
  "Antennas");
- test coverage: the chains are flushed, but no patterns were generated and
  no fault coverage was measured.

Antennas
--------

A diode or a driver protects a gate only from the metal layer that joins it
to the gate: a long top wire on Metal4 that reaches a partition's pin before
it reaches its driver's diode charges the gates inside alone until a higher
layer joins them. Neither sign-off's check, which reads the routed database,
nor the kit's antenna deck, which counts a diode anywhere on the net, shows
such a net. So:

- each partition puts an ``sg13g2_antennanp`` diode beside each of its
  inputs and beside each gate that an input drives, so its inputs are
  protected whatever the top routes to them, and one beside each SRAM input
  that logic drives, outside the macro's halo (a stage of its own between
  the clock tree and global route, ``flow/evb_group/diodes.tcl``). An
  input's and a gate's diode are seated at their point, in its row or one
  of the two nearest, and the row's cells shift along by its width to the
  next gap; global route seats one beside each gate that its repair puts on
  an input, such as a hold delay cell at the pin. SRAM inputs held by tie
  cells get none: each has a tie cell of its own beside the pin. Release
  1.6's partition has 428 diodes in all (2,330 um², counted in its
  utilization);
- the top puts a diode beside the driver of each partition input and beside
  each gate that a partition output drives;
- ``make check-antenna-gds`` runs the kit's antenna deck on each level's
  final GDS, macros and partitions inside, in a copy made at run time that
  counts a diode or driver only from the layer that joins it to the gate. A
  cumulated metal ratio up to 220 against the limit of 200 stands and is
  listed; any larger ratio, and any item of the deck's other antenna rules,
  fails. The deck took 21 min on the top and 8 min on the partition, side
  by side at six and three threads (record antenna-gds-1), and the check is
  part of ``make signoff``; ``make test-check-antenna-gds`` (in ``make ci``) shows it
  failing on a long Metal4 line on an inverter's input, with no diode and
  with a diode joined only on Metal5, and passing with the diode on Metal1.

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

Changes to a released partition
-------------------------------

The partition has no spare cells. A functional change to a released
partition's layout therefore adds cells on free sites and is an all-layer
change: the front-end layers change where the new cells stand, and the GDS
must be made again from Activ up. Release 1.2's span limit was made that
way, as an ECO on release 1.1's routed partition ("Releases", section
"Release 1.2").

A metal-only change needs spare cells placed before tape-out, within reach
of the logic that may change: small gates of the kinds that synthesis uses
(inverters, NAND and NOR of two to four inputs, AND-OR-invert and
OR-AND-invert gates, XOR and XNOR), scan flops with asynchronous reset and
a few one-drive buffers, each with its inputs tied and kept from
optimization, and spare flops left free for the clock tree builder. The
span limit, for example, took about 60 such gates and one flop. The change
is then mapped onto the spares, and only Metal1 to Metal5 and their vias
change, which a frozen check of the base layers can hold. A new flop still
needs a place on a clock leaf below the fanout limit, so a spare flop
should sit on a leaf with room.

Clock trees and clock power
---------------------------

Both levels build their clock trees from ``sg13g2_buf_8`` above
``sg13g2_buf_4`` leaves, without dummy loads, below a ``sg13g2_buf_8`` root
in the partition and a ``sg13g2_buf_16`` trunk from the south edge at the
top. Release 1.3 chose these trees, on release 1.2's function, ports, pins,
outline and floorplan, to recover the clock power of the sixteen-drive
trees of the releases before it. This section gives the measurements and
candidates behind the choice (record power-1 in "Runs"), and what release
1.3's release run measured (record release-7).

Where the clock power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_power.py`` reads a sign-off run's power tables (each
instance's internal, switching and leakage power, the cells that sign-off
groups as clock cells, the activity annotation, the final netlist and the
typical-corner parasitics) and splits the clock network's power by part. A
tree cell's share is its internal and leakage power and the switching power
of its input pin, which its driver charges. The clock wires and the sinks'
clock pins take the rest of each clock net's switching power, shared by
capacitance. The parts add up to sign-off's ``clock_power_mw``. On release
1.2's final layouts (its release run, record release-5 in "Runs"), at the
typical corner with the workload's activity:

======================  =====================  =====================
Part                    Partition              Top (own cells)
======================  =====================  =====================
root and trunk          281 cells, 2.116 mW    327 cells, 2.420 mW
leaf buffers            611 cells, 4.560 mW    742 cells, 4.236 mW
skew-repair delay       37 cells, 0.645 mW     33 cells, 0.043 mW
dummy loads             66 cells, 0.228 mW     168 cells, 0.256 mW
clock gates             95 cells, 0.235 mW     32 cells, 0.083 mW
clock wires             1.155 mW               1.394 mW
sink pins               0.761 mW               0.805 mW
clock network           1,090 cells, 9.700 mW  1,302 cells, 9.235 mW
======================  =====================  =====================

Every buffer of both trees but the dummy loads and the top's own delay
cells is ``sg13g2_buf_16``: given a list of buffers, the tree builder took
the largest for the root, the leaf clusters and every level between
("Sink buffer is sg13g2_buf_16" in its log). A ``sg13g2_buf_16`` has an
input capacitance of 17.0 fF, about as much as the eight flop clock pins
that a leaf may drive, and the largest internal energy of the buffers. The
buffers, not the wires or the sinks, take three quarters of each level's
clock power.

In the partition 1,467 sinks run free and 1,522 sit behind 95 clock gates,
whose enables are open 17% of the cycles on the average of their sinks (the
packers' and the walk's and capture's gates 39 to 42%, the 64 link-row gates
almost never). At the top 1,626 sinks run free and 2,080 sit behind 32 gates,
the event FIFO's entries, open 3.4% of the cycles.

The estimate before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full runs are slow, so ideas are judged at the clock tree stage:
``scripts/clock_power_estimate.tcl`` writes the same tables from a stage's
database, with the level's fitted wire parasitics on placement estimates and
the workload's activity of a sign-off run, annotated down the clock network
from each source and each gate's output. On release 1.2's trees (the
partition's tree is release 1.1's with one more flop) it reads 9.527 mW for
the partition against sign-off's 9.694 mW on the same tree after routing
(-1.7%), and 9.178 mW for the top against 9.234 mW (-0.6%), most of the
difference in the wires. At the top the estimate must read the partition's
final timing views, as sign-off does: the flow's views of the placed
partition present its whole clock net at the clock pin and read 3.6 mW of
sink pins instead of 0.8 mW.

Candidates
~~~~~~~~~~

Each candidate was built at the clock tree stage on release 1.1's placed
layouts of both levels, with release 1.1's timing repair after it, and
estimated as above. Figures at the slow corner; the partition's skew is over
its flops and macro clock pins.

======================================  =========  ==========  ======  ===========
Partition tree (root, tree, leaf)       Clock mW   Insertion   Skew    Setup, hold
======================================  =========  ==========  ======  ===========
release: buf_16, buf_16, buf_16         9.527      1.62-1.83   0.210   +0.022 +0.080
buf_16, buf_8, buf_4                    5.892      1.87-2.15   0.279   +0.026 +0.081
buf_16, buf_4, buf_4                    5.653      2.25-2.53   0.278   +0.055 +0.080
buf_8, buf_8, buf_2                     4.527      1.92-2.20   0.279   +0.293 +0.080
buf_8, buf_4, buf_2                     4.097      2.25-2.53   0.277   +0.121 +0.081
buf_8, buf_8, buf_4 (chosen)            4.807      1.74-2.01   0.272   +0.286 +0.080
======================================  =========  ==========  ======  ===========

The top, with release 1.1's partition views (a flop of a partition arrives
1.25 to 1.46 ns after its clock pin), its own core flops' figures. Built
again on release 1.3's views (1.39 to 1.65 ns), the chosen top tree puts its
own flops at 2.09 to 2.29 ns and the domain with the partitions' flops at
0.358 ns of skew, with eight hold buffers in the edge channels:

======================================  =========  ==========  ======  ===========
Top tree (root, tree, leaf)             Clock mW   Insertion   Skew    Setup, hold
======================================  =========  ==========  ======  ===========
release: buf_16, buf_16, buf_16         9.178      1.96-2.12   0.164   +0.059 +0.071
buf_16, buf_8, buf_4 (chosen)           5.162      1.99-2.29   0.305   +0.018 +0.073
buf_16, buf_8, buf_2                    about 4.8  1.98-2.31   0.329   +0.013 +0.072
buf_16, buf_4, buf_4                    4.543      2.29-2.81   0.521   +0.001 +0.070
======================================  =========  ==========  ======  ===========

What each candidate saves and costs:

- The leaf buffer, ``sg13g2_buf_4`` for ``sg13g2_buf_16``: 3.1 mW in the
  partition and 2.5 mW at the top. A leaf drives at most eight sinks within
  60 um, about 30 fF, so the four-drive buffer keeps the sinks' edges sharp;
  the two-drive buffer saves another 0.28 mW in the partition and about
  0.36 mW at the top, but adds insertion and slew. The tree builder
  clusters only the sinks at a clock's root, so the leaves of every gated
  net, and of ``out_clk`` and ``reg_clk`` at the top, get the tree's buffer.
  Every tree buffer whose loads are all sinks is therefore sized down to the
  leaf buffer after the tree is built (416 leaves in the partition, 0.30 mW).
- The tree above the leaves, ``sg13g2_buf_8``: the input capacitance of a
  four-drive buffer is 3.70 fF and of an eight-drive one 8.57 fF, against
  17.05 fF, and the eight-drive buffer saves 1.1 mW in the partition and
  1.2 mW at the top.
  The four-drive buffer saves more in the partition but puts 0.3 to 0.5 ns
  more insertion on the tree and, at the top, doubles the skew of the top's
  own flops; it is not taken.
- The root: the partition's root drives a short trunk from its clock pin and
  takes ``sg13g2_buf_8``; the top's root drives the trunk from the south edge
  through the south channel and keeps ``sg13g2_buf_16``, as do the trunk
  buffers at the band's centre that the top's script places.
- Dummy loads: 0.23 mW in the partition and 0.26 mW at the top, all of them
  taken out (the tree builder's -dont_use_dummy_load). The skew they served
  is left to the balance step that follows the tree builder, which adds
  delay cells only where a whole subtree is early.
- Skew-repair delay cells: the partition's 37 cells of 0.645 mW are the tree
  builder's own latency balance of the free registers against the deeper
  gated subtrees; with the smaller buffers they cost about 0.40 mW (51
  cells) and are kept, since the skew needs them. The top's 33 cells take
  0.04 mW and stay.
- Leaf clusters: the cluster size is already the kit's fanout limit of 8,
  and the leaves hold 4.9 sinks on the average because the sinks behind each
  gate form clusters of their own. A larger diameter merges few clusters
  (the gated sinks lie together already) and lengthens the leaf wires; it
  is not taken, for an expected saving under 0.1 mW.
- Clock gates and their sinks: the gated subtrees take 2.2 mW of the
  partition's 9.7 mW; with their leaves sized down they fall to 1.16 mW at
  the clock tree stage. Moving more sinks behind gates would need enables that the RTL
  does not have, and no register in the power report loads on every cycle
  where an enable exists, so the RTL does not change.
- Balancing the top against a lower partition insertion: the top's own delay
  cells take 0.04 mW, and its tree's depth comes from the builder's balance
  of the FIFO's gated subtrees, so a lower partition insertion would save
  little. The chosen partition tree is 0.12 to 0.18 ns slower than
  release 1.2's, and the top's balance step moves the top's flops after it.
- The macros: with four-drive leaves the macro clock pins arrive 0.08 to
  0.15 ns after the flops' mean, where release 1.2's led by up to 0.04 ns.
  The balance step aims at the latest flop and leaves the macros where they
  are, since delaying the flops after them costs hold buffers at the macro
  inputs. The read path gives up the lag from its 1.2 ns of slack.

Expected figures, at the clock tree stage: the partition's clock network
from 9.70 to about 4.6 mW (-53%) and its power from 25.89 to about 20.5 mW;
the top's own clock network from 9.24 to about 5.2 mW (-44%) and the top
from 125.4 to about 101 mW. Release 1.3 measured 4.789 and 4.673 mW of
clock network, 20.883 mW for the partition and 100.85 mW for the block. The
goals in sign-off hold that power with 3 to 5% for a new placement:
``clock_power_mw`` at most 5.0 mW for the partition and 4.9 mW for the top's
own cells, and ``power_mw`` at most 21.5 and 104.0 mW.

The costs of the smaller trees, with what release 1.3 measured:

- Insertion: the partition's flops arrive about 0.15 ns later than in
  release 1.2, well inside its 3.2 ns budget; flat insertion stays under
  3 ns against 5.1 ns. The partition's 3.2 ns and 0.35 ns budgets stay as
  specified. Release 1.3 measured 1.791 ns of mean insertion in the
  partition and at most 2.577 ns flat.
- Skew: 0.24 ns in the partition at the clock tree stage (0.35 ns budget,
  now a goal of sign-off); at the top, on release 1.3's partition views, the
  core domain with the partitions' flops spreads over about 0.36 ns at that
  stage (release 1.2: 0.303 ns), and flat skew must stay within 0.7 ns
  (release 1.2: 0.529 ns, about 0.58 ns expected). The early and late
  derates act on launch and capture in opposite senses, so a path whose two
  branches both lengthen by d loses 0.1 d, 0.012 to 0.018 ns in the
  partition. Release 1.3 measured 0.293 ns in the partition and 0.625 ns
  flat.
- Hold: the smaller buffers change the launch and capture times of the short
  paths, and hold repair at the fast corner adds buffers (296 at the
  partition's clock tree stage against release 1.2's 268). Release 1.3's
  final layouts hold 298 hold buffers in the partition against release
  1.2's 281, and 9 at the top against 116. The flow's hold margins were
  measured on release 1.2's trees (row P-6 in "Design review").
- Slew: the clock transition limit of the specification ("Clock insertion
  and skew") is held at every register and macro clock pin. Release 1.3
  measured 70 ps in the partition and 103 ps at the top, against 150 ps.
- The partitions' clock pins at the top, scan shift, and the gated
  subtrees' balance: the same scripts build and balance them, and the
  design review of the plan (rows P-1 to P-6) lists what it found.

Release 1.4 builds the same trees from the same settings, now each level's
own. Its partition's insertion is 1.709 ns (release 1.3: 1.791 ns), so the
top's balance aims 0.1 ns earlier. The top's tree stage removes the tree
builder's delay buffers above its register root only while the registers
below that root arrive more than a delay step after the latest partition
flop, judged on a legal placement after each removal, and delays the
subtrees that then arrive early: in release 1.4's release run it removed
one of three and added 4 (record release-9; the first release run, which
counted the clock gates' sinks as well, removed all three and added 50,
record release-8). Release 1.4 measured 66 ps of clock slew in the
partition and 85 ps at the top, a flat core skew of 0.457 ns, and 4.759 and
4.762 mW of clock network in the partition and the top's own cells.

Release 1.5 also trims the tree builder's delay buffers above the clock
gates, each that leads a subtree arriving after the latest partition flop,
where its driver can take over its loads. On release 1.5's placement the
tree builder put 21 delay buffers above the gates, sized against the
register root's chain before its trim, and the stage removes 11 of them
(record release-10 for the run that kept them all, which failed the top's
clock power goal at 5.025 mW). Release 1.5 measured 100 ps of clock slew at
the top, a flat core skew of 0.504 ns, and 4.827 mW of clock network in the
top's own cells (record release-11).
