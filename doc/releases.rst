Releases
========

Each release of Shilka-EVB is one commit of this repository, built from its
RTL to GDS at both levels and signed off in one clean run of ``make
signoff`` of that commit. This document keeps each release's record as it
was released, newest first: what changed and why, its figures against the
release before, and its listed misses. The run records that it names are
those of "Runs", and the make targets and configurations that a release
section names are those of its release commit.

Rebuilding a release
--------------------

A release is rebuilt from its release commit in a clone of its own, with an
empty build folder, the kit and flow platform at ``$PDK_ROOT`` and
``$FLOW_HOME``, and the thread counts that the commit's Makefile pins (the
partition at four threads and eight in detailed routing, the top at six and
ten). Release 1.6, for example::

  git clone REPOSITORY shilka-evb-1.6
  cd shilka-evb-1.6
  git checkout 80bfdc2
  make -j2 signoff

The release runs added ``SIGNOFF_RECORD=--record``, which writes the
figures to ``runs/signoff.csv`` of that clone. The make ends with "Every
sign-off step passed" when every sign-off run and every own check of the
commit passes, and from release 1.5 on it names the rows of
``signoff/pending`` that stay open. From release 1.1 on, each release run then ran ``signoff run
signoff/CONFIGURATION.toml --release --out
build/signoff-release/CONFIGURATION`` on each configuration that it signs
off, and every release run made its hand-off views from the same layouts.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - Configurations signed off
     - Hand-off
     - Release run
   * - 1.6
     - ``80bfdc2``
     - ``make -j2 signoff``
     - ``evb_group``, ``shilka_evb``
     - ``make handoff``
     - record release-12 (own checks not finished)
   * - 1.5
     - ``e0d588d``
     - ``make -j2 signoff``
     - ``evb_group``, ``shilka_evb``
     - ``make handoff``
     - record release-11, 1 h 37 min
   * - 1.4
     - ``b361608``
     - ``make -j2 signoff``
     - ``evb_group``, ``shilka_evb``
     - ``make handoff``
     - record release-9, 2 h 21 min
   * - 1.3
     - ``224fc5f``
     - ``make -j2 signoff``, which first builds release 1.1's layouts and
       release 1.2's ECO, the start that release 1.3's frozen checks read
     - ``evb_group-power``, ``shilka_evb-power``
     - ``make handoff-power``
     - record release-7, 2 h 13 min
   * - 1.2
     - ``3ff5321``
     - ``make -j2 signoff``, which builds release 1.1 at both levels and
       then the ECO on its partition; or ``make -j2 signoff-1.2`` on
       ``224fc5f``
     - ``evb_group``, ``shilka_evb`` (release 1.1), ``evb_group-span``,
       ``shilka_evb-span``
     - ``make handoff-span``
     - record release-5, 1 h 58 min
   * - 1.1
     - ``2f718a0``
     - ``make -j2 signoff``; its layouts are also built by ``make -j2
       signoff`` on ``3ff5321`` and ``make -j2 signoff-1.2`` on ``224fc5f``
     - ``evb_group``, ``shilka_evb``
     - ``make handoff``
     - record release-4, 1 h 33 min
   * - 1.0
     - ``e2eba9d``
     - ``make -j2 signoff``
     - ``evb_group``, ``shilka_evb``
     - ``make handoff``
     - record release-1, 1 h 44 min

The flow repeats exactly at the pinned thread counts. Release 1.3's run
built release 1.1's final netlists and DEFs of both levels, and release
1.2's ECO partition, equal byte for byte to those of release 1.2's run, and
release 1.2's run built release 1.1's netlists equal byte for byte to
release 1.1's own run at every stage compared.

Release 1.6
-----------

**Release 1.6 gives SIGNOFF PASS at both levels and misses one target, the
partition utilization**, which is listed, so it is not signed off at every
target. It puts antenna diodes at the partition's inputs and at its SRAMs'
inputs and adds a check of antennas on the GDS. One ``make -j2 signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``80bfdc2``, with
an empty build folder, gives **SIGNOFF PASS at** ``evb_group`` **(29
checks) and** ``shilka_evb`` **(30)** with the locked power goals (record
release-12). ``signoff run --release`` passed on ``evb_group`` (30 checks)
and ``make handoff`` passed with the pin order of both levels as released.
The make's own checks were still running when this record was written and
are not part of it; on a development build whose final layouts equal the
release run's, ``make check-antenna-gds`` passes both levels with no net
over 200 and the partition's utilization is 54.49% (record antenna-gds-1).
``signoff run --release`` on the top and ``make correlation`` were not run.

**What changed and why.** Release 1.5's top GDS breaks the kit's antenna
rule on 24 partition inputs, from 656 down to 325 times their gate area on
Metal4 against 200 (review row L-7, record antenna-gds-1). Each is a
register input, ``csr_wdata``, ``csr_addr`` or ``csr_write``, whose only gate
inside the partition is a hold delay cell at its pin. The top's wire
reaches the pin on Metal4 before a higher layer joins it to its driver and
the diode beside that driver, and sign-off's check, which reads the routed
database, passed these nets, since the partition's abstract gives no gate
area.

- The partition's diode stage (``flow/evb_group/diodes.tcl``, between the
  clock tree and global route) puts a diode beside each input pin and beside
  each gate that an input drives, each seated at its point by shifting its
  row's cells along to the next gap, and one beside each SRAM input that
  logic drives; global route seats one beside each gate that its repair puts
  on an input. The first build, with the diodes left to the legalizer,
  seated them 30 to 70 um off in the full rows at the pins and still failed
  on ``csr_addr[2]`` of partition 0, whose diodes joined above Metal4
  (record antenna-gds-1). The partition has 428 diodes (2,330 um²). The
  top's flow is unchanged, and its final DEF is the same as that of a
  rebuild of release 1.5's commit ``67ed487``.
- ``make check-antenna-gds``, part of ``make signoff``, runs the kit's
  antenna deck on both levels' final GDS in a copy made at run time that
  counts a diode or driver only from the layer that joins it, and fails on a
  cumulated ratio above 220 (one up to 220 against the limit of 200 stands
  and is listed). It fails release 1.5's top on the same 24 nets. ``make
  test-check-antenna-gds`` (in ``make ci``) shows it failing on an inverter
  with a 500 um Metal4 line on its input, with no diode and with a diode
  joined only on Metal5 (416 against 200 both), passing with the diode on
  Metal1, and failing on a missing and a cut report.
- The top's GDS now depends on the partition's, so it is streamed again when
  the partition changes.

**The partition**, release 1.5 against release 1.6 (partition sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup and recovery, slow; hold, fast (``core_clk``)
     - +0.454, +1.611, +0.072 ns
     - +0.422, +1.577, +0.043 ns
   * - Clock network, power in all, typical
     - 4.759 mW, 20.910 mW
     - 4.771 mW, 20.934 mW
   * - Clock skew
     - 0.294 ns
     - 0.281 ns
   * - Logic cells, placed cells
     - 16,034, 20,645
     - 16,034, 20,918
   * - Utilization (buffers and ties aside)
     - 54.23%
     - 54.49%, with 428 antenna diodes of 2,330 um²
   * - Antennas on the GDS, strict deck
     - one net at 200 (stands)
     - none over 200

**The top**'s layout is release 1.5's; its sign-off reads the new
partition's views. Setup, slow: ``core_clk`` +1.174 ns (+1.123), ``out_clk``
+1.501 ns, ``reg_clk`` +22.072 ns; hold, fast: +0.069, +0.151 and +0.158 ns,
as in release 1.5. Clock network of the top's own cells 4.829 mW (4.827; goal
4.9), top power with four partitions 100.98 mW (100.87; goal 104.0), clock
insertion 2.093 ns mean, skew 0.442 ns, slew 100 ps, IR drop 0.080%, 21,416
placed cells, as in release 1.5.

**Listed misses of release 1.6.** The partition's utilization, 54.49%
against 53% (``signoff/pending``), needs about 8,440 um² less logic; no
reduction has been tried. The flow-to-sign-off correlation stays listed
with release 1.5's figures, since it was not measured on release 1.6.

Release 1.5
-----------

**Release 1.5 gives SIGNOFF PASS at both levels and misses one target, the
partition utilization**, which is listed (below), so it is not signed off at
every target. It mends the register bridge under a reset of one side alone
and rebuilds both levels from RTL on release 1.4's outline, floorplan, pins
and pin order, grid and constraints. One ``make -j2 signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``e0d588d``, with
an empty build folder, gives **SIGNOFF PASS at** ``evb_group`` **(29 checks)
and** ``shilka_evb`` **(30)** with the locked power goals in 1 h 37 min
(5,809 s) of wall time, and every own check on the final layouts passes,
with the partition's utilization, 54.23%, reported as open (record
release-11). After the make had written its record, ``signoff run --release`` passed on ``evb_group`` (30 checks, 372 s) and ``shilka_evb`` (31 checks, 747 s), each with its own ``--out``, and ``make handoff`` passed (67 checks, 528 s, with the pin order of both levels as released). The first release run, of commit ``ee1b48f``,
failed the top's ``clock_power_mw`` goal at 5.0251 mW against 4.9 (record
release-10), and its trials on that run's placement gave the tree stage of
``e0d588d``.

**What changed and why.**

- The register bridge (``evb_reg_port``): its held request (direction,
  address and write data) sat in the register side's flops that the
  register reset clears asynchronously, and its result in the core side's
  flops that the core reset clears, although the other domain takes each of
  them. A register reset a few ns before the core edge that takes a write
  could thus, with path delays, land some held bits old and some cleared,
  for example a write of 0x0000_0800 to 0x0140 (partition 1's WINDOW) as one
  to 0x0100 or to a register that the host never named, and a core reset
  could mix zeros into an acknowledged read. Both now have no reset. Each is
  loaded with its toggle's flip and read only behind it, so an access under
  a reset of either side takes effect whole or not at all (review row R2-5).
  The crossing waiver of these fields in ``signoff/shilka_evb.toml`` gives
  that reason. The new bench ``evb_reg_port_tb`` (``make
  check-reg-port-resets``, in ``make ci``) lands a reset of either pin at
  every nanosecond of an access, 902 trials, and fails when a held field
  changes before the other side has taken it or seen the reset. It fails on
  a copy with the held request cleared by the register reset (34 changes, 20
  wrong accesses taken) and on one with the result cleared by the core reset
  (81 changes, 50 wrong acknowledges), as ``make test-check-reg-port-resets``
  shows. This is the only RTL change against release 1.4, and it touches the
  top alone.
- The top's tree stage (``e0d588d``) trims the tree builder's delay buffers
  above the clock gates as it trims those above the register root. On the
  first release run the tree builder put 26 delay buffers in the tree, 21 of
  them above the gates of the event FIFO and the merge, sized against the
  root's chain before its trim. They held the gated entries up to 0.4 ns
  behind the latest partition, cost 0.23 mW and brought the top's hold
  buffers to 519 (record release-10). Each buffer that leads a subtree whose
  latest sink arrives after the latest partition now goes, topmost first,
  where its driver can take over its loads.
- The floorplan check fails above 53.0% utilization, where it had allowed
  1.5 points either side of 53%. A miss listed in ``signoff/pending`` shows
  as open, and ``make signoff`` names the open rows in its last line.
- Documents: "Interfaces and registers" gives the edges at which the
  partition's registers follow a verdict, the queue entry of a walked
  fragment, the freeing of stale heads, WALK_STATUS bit 0, and the verdict
  bound as the link shows it (3 to 14 cycles after the edge that transfers
  the header's last byte).

**The partition** is release 1.4's, rebuilt from the same RTL and flow, and
every figure of its sign-off equals release 1.4's: ``core_clk`` setup
+0.454 ns, recovery +1.611 ns, hold +0.072 ns, clock insertion 1.709 ns with
a skew of 0.294 ns and 66 ps of slew, 4.759 mW of clock network and 20.910
mW in all, 16,034 logic cells and 20,645 placed, 299 hold buffers, IR drop
0.0265%, coverage 99.40% and 99.67%, mutants 27 of 30 and 20 of 20. Its
utilization is 54.23% (buffers and ties aside), now a listed miss.

**The top**, release 1.4 against release 1.5 (sign-off's tables and path
reports; ``runs/excerpts/shilka_evb-clock-power-1.5.txt``,
``shilka_evb-slacks-1.5.txt``, ``shilka_evb-clock-tree-1.5.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.673, +1.996, +22.052 ns
     - +1.123, +1.501, +22.072 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.070, +0.136, +0.161 ns
     - +0.069, +0.151, +0.158 ns
   * - Clock network of the top's own cells, typical
     - 4.762 mW, 1,153 cells
     - 4.827 mW, 1,188 cells (goal at most 4.9 mW)
   * - Skew-repair delay cells
     - 0.175 mW, 9 ``buf_16`` and 4 ``buf_4``
     - 0.215 mW, 12 ``buf_16`` and 1 ``buf_4``
   * - Top power with four partitions, typical
     - 100.92 mW
     - 100.87 mW (goal at most 104.0 mW)
   * - Top clock insertion (mean), skew, slew at the sinks (sign-off)
     - 2.113 ns, 0.252 ns, 85 ps
     - 2.093 ns, 0.442 ns, 100 ps
   * - Flow's final clock report, core domain with the partitions' flops
     - 1.999 to 2.347 ns, skew 0.348 ns
     - 1.992 to 2.504 ns, skew 0.512 ns
   * - Placed cells, hold buffers of the top
     - 21,518, 268
     - 21,416, 273
   * - IR drop, top (worst region)
     - 0.096% (VDD, north spine)
     - 0.080% (VSS, north spine)
   * - Coverage, mutants
     - 99.51% and 99.45%, 27 of 30 and 19 of 20
     - 99.51% and 99.46%, 27 of 30 and 19 of 20

**Flat across both levels** (``make flat-timing``;
``runs/excerpts/flat-slacks-1.5.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.454, +1.996, +22.052 ns
     - +0.454, +1.501, +22.072 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.070, +0.136, +0.161 ns
     - +0.069, +0.151, +0.158 ns
   * - ``core_clk`` over all core sinks (limits 5.1 ns, 0.7 ns)
     - 1.884 to 2.539 ns over 15,409, skew 0.457 ns
     - 1.845 to 2.544 ns over 15,409, skew 0.504 ns
   * - ``out_clk``, ``reg_clk``
     - 1.020 to 1.250 ns, 0.736 to 0.828 ns
     - 1.035 to 1.231 ns, 0.695 to 0.786 ns

The top's ``out_clk`` setup fell by 0.495 ns, to +1.501 ns at the event
FIFO's read pointer, on a placement that the bridge's flops moved; the cause
was not traced further. The top's own core flops spread further than in
release 1.4 (2.040 to 2.504 ns against 2.083 to 2.347 ns on the flow's
report), since some gated entries still arrive after the latest partition
behind delay buffers whose drivers could not take over their loads; every
skew stays inside its limit. Pictures: placement by unit in ``runs/evb_group.png`` and
``runs/shilka_evb.png``, the band in ``runs/shilka_evb-band.png``, and the
core clock trees in ``runs/evb_group-core_clk.png`` and
``runs/shilka_evb-core_clk.png``.

**Flow-to-sign-off correlation on release 1.5's layouts** (``make
correlation``, ``runs/excerpts/correlation-1.5.txt``): the partition's ``core_clk`` global-route slack lies +0.101 ns from sign-off's (flow 0.555, sign-off 0.454), as in release 1.4, and the top's ``out_clk`` -0.134 ns (1.367 against 1.501), against 0.1 ns; the top's ``core_clk`` now meets it at +0.037 ns (1.159 against 1.123; release 1.4: -0.296 ns) and ``reg_clk`` at +0.080 ns (limit 0.5 ns, 1% of its period), and every clock's hold lies within 0.011 ns. The target is missed on two clocks and listed (``signoff/pending``).

**Listed misses of release 1.5.** The partition's utilization, 54.23%
against the specification's 53% (``signoff/pending``): the walk changes of
release 1.4 added 821 logic cells on the outline frozen at 53%, and meeting
it needs about 6,980 um² less logic. The flow-to-sign-off correlation on
the partition's ``core_clk`` and the top's ``out_clk`` (``signoff/pending``).

Release 1.4
-----------

**Release 1.4 is signed off.** It holds release 1.2's function, with the
span limit on the window base, and release 1.3's clock trees in one source
and one flow, and rebuilds both levels from RTL on release 1.3's outline,
floorplan, pins and pin order, grid and constraints. One ``make -j2 signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``b361608``, with
an empty build folder, gives **SIGNOFF PASS at** ``evb_group`` **(29 checks)
and** ``shilka_evb`` **(30)** with the locked power goals, and
every own check on the final layouts passes (record release-9).
``signoff run --release`` passes on both, and ``make handoff`` passes on the
release layouts with the pin order as released. One target of the release
is missed and listed: the flow-to-sign-off correlation (below).

Release 1.4 is commit ``b361608``. Its figures come from one ``make -j2
signoff SIGNOFF_RECORD=--record`` on a clean checkout of that commit, with
an empty build folder: 2 h 21 min (8,437 s) of wall time, ``SIGNOFF PASS evb_group:
29 passed`` and ``SIGNOFF PASS shilka_evb: 30 passed``, and every own
check passing (record release-9). After the make had written its record,
``signoff run --release`` passed on ``evb_group`` (30 checks, 464 s) and
``shilka_evb`` (31 checks, 917 s), each with its own ``--out``, and ``make handoff``
passed (67 checks, 686 s, with the pin order of both levels as released). The first release run, of commit ``c2e26ab``, failed
the top's ``clock_power_mw`` goal at 4.9395 mW against 4.9 (record
release-8); its trials on that run's placement gave the top's flow changes
of ``b361608``.

**What changed and why.**

- One source: ``rtl/`` and ``model/`` took release 1.2's patched copy byte
  for byte (commit ``e5caf69``), ``tb/`` the locked benches, and
  ``tests/cases/`` the span cases as locked, each with the generators' one
  banner. Release 1.3's clock tree settings and the partition's released
  pin order and routing keep-outs moved into each level's own settings
  (``ead0537``); the ``-span`` and ``-power`` configurations, the variant
  layer and the ECO's patches left head.
- The count rule at exactly 32,768: the walk's head test kept a queued head
  lying exactly 32,768 counts from the last compared count, which the
  reference model freed. The specification ("Event counts") now states the
  rule once: a count is at or below C when (c - C) mod 65,536 is 0 or at
  least 32,768, so the head is freed (``ac7f709``). A review of that rule
  and of the new tests (rows C-1 to C-9 in "Design review") found that,
  while the release chain was busy, the walk could still keep such a head,
  or free a stored fragment as stale (row C-1), and that the top's walk
  sequencer took a next count exactly 32,768 below the walk end as above it
  (row C-4). The walk now judges its heads against the last compared count
  in every cycle, a head once found stale stays marked until it is freed,
  and the sequencer walks to a next count 32,768 below the walk end
  (``0030a05``). These are the only RTL
  changes against release 1.3; each has its test (partition cases
  ``count_half``, ``count_race_kept`` and ``count_race_lost``, and the
  sequencer's unit bench, ``make check-walk-seq-counts``).
- The verification items that release 1.2 left open: the sweep of a
  header's last byte across a compare (row S-7, case ``span_sweep``), the
  held walk resumed at the top until the held header's event is built and
  checked (row S-1, top run ``span_rejoin``), the walk of the spill before
  ending at C = 989 (row S-4, case ``span_short_walk``), the distance
  classes of "Event counts" at the partition's ports (case
  ``count_distances``), the protocol models on the adopted span rule (record
  protocol-span-1, whose first-spill counterexample became case
  ``span_first``), and top mutant 90, whose cycle the specification leaves
  free, with the reason ("Append path"). Each new test failed on a scratch
  copy of the RTL with the bug that it targets (records counts-1, counts-2,
  admission-sweep-1, span-top-2, protocol-span-1).
- The partition's flow: setup repair times the core reset 1.0 ns past its
  budget and aims 0.5 ns above the period at global route (``50c140b``,
  ``951307f``), since the first full builds signed off recovery at +0.271 ns
  and ``core_clk`` setup at +0.287 ns against release 1.3's +1.343 and
  +0.554 ns.
- The top's flow (``b361608``): the trim of the register tree root's delay
  buffers counts only the registers below that root and reads a legal
  placement after each removal; counting the clock gates' sinks as well, it
  had removed all three buffers on the first release run, and the balance
  had put 50 delay cells back (0.178 mW). Setup repair at global route aims
  0.35 ns above the constraints, and ``reg_clk``'s port paths are repaired to
  release 1.3's figure, since that run signed off ``reg_clk`` 0.113 ns below
  release 1.3's.
- The flow's wire parasitics were fitted again on release 1.4's trees
  (record rc-calibration-2): three fits were measured and none was taken.

The partition's synthesized netlist has 16,034 logic cells against release
1.3's 15,213, from the walk's changes, on the same outline: its utilization
is 54.2% of the free core area (buffers and ties aside) against 53.0%,
inside the floorplan check's 1.5 points of the specification's 53%.

**The partition**, release 1.3 against release 1.4 (sign-off of each
release run; ``runs/excerpts/evb_group-clock-power-1.4.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``core_clk`` setup, slow
     - +0.554 ns
     - +0.454 ns (``u_arb.append_data[41]``), 0.0998 ns below
   * - Recovery, slow
     - +1.343 ns
     - +1.611 ns
   * - Hold, fast
     - +0.062 ns
     - +0.072 ns
   * - Clock insertion (mean), skew, slew at the sinks
     - 1.791 ns, 0.293 ns, 70 ps
     - 1.709 ns, 0.294 ns, 66 ps (goals 3.2 and 0.35 ns, limit 150 ps)
   * - Clock network, typical, workload
     - 4.789 mW, 1,069 cells
     - 4.759 mW, 1,048 cells (goal at most 5.0 mW)
   * - Partition power, typical
     - 20.883 mW
     - 20.910 mW (goal at most 21.5 mW)
   * - Logic cells, placed cells
     - 15,213, 19,759
     - 16,034, 20,645
   * - Hold buffers
     - 298
     - 299
   * - Utilization, logic cells
     - 53.0%
     - 54.2%
   * - IR drop
     - 0.026%
     - 0.027% (0.0265%)
   * - Coverage, mutants
     - 99.39% and 99.67%, 27 of 30 and 20 of 20
     - 99.40% and 99.67%, 27 of 30 and 20 of 20

**The top**, release 1.3 against release 1.4 (sign-off's tables and path
reports; ``runs/excerpts/shilka_evb-clock-power-1.4.txt``,
``shilka_evb-slacks-1.4.txt``, ``shilka_evb-clock-tree-1.4.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.631, +2.085, +21.897 ns
     - +0.673, +1.996, +22.052 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.070, +0.129, +0.159 ns
     - +0.070, +0.136, +0.161 ns
   * - Recovery and removal, slow and fast
     - +5.279 and +0.368 ns
     - +5.182 and +0.372 ns
   * - Clock network of the top's own cells, typical
     - 4.673 mW, 1,135 cells
     - 4.762 mW, 1,153 cells (goal at most 4.9 mW)
   * - Skew-repair delay cells
     - 0.157 mW, 9 ``buf_16``
     - 0.175 mW, 9 ``buf_16`` and 4 ``buf_4``
   * - Clock wires, sink pins
     - 1.312 mW, 0.797 mW
     - 1.380 mW, 0.794 mW
   * - Top power with four partitions, typical
     - 100.85 mW
     - 100.92 mW (goal at most 104.0 mW)
   * - Top clock insertion (mean), skew, slew at the sinks (sign-off)
     - 2.094 ns, 0.328 ns, 103 ps
     - 2.113 ns, 0.252 ns, 85 ps
   * - Flow's final clock report, core domain with the partitions' flops
     - 1.952 to 2.368 ns, skew 0.416 ns
     - 1.999 to 2.347 ns, skew 0.348 ns
   * - Placed cells, hold buffers of the top
     - 21,073, 9
     - 21,518, 268
   * - IR drop, top (worst region)
     - 0.077% (VDD, north spine)
     - 0.096% (VDD, north spine)

**Flat across both levels** (``make flat-timing``; per clock by
``scripts/clock_slacks.py --flat``, ``runs/excerpts/flat-slacks-1.4.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.554, +2.085, +21.897 ns
     - +0.454, +1.996, +22.052 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.062, +0.129, +0.159 ns
     - +0.070, +0.136, +0.161 ns
   * - ``core_clk`` over all core sinks (limits 5.1 ns, 0.7 ns)
     - 1.766 to 2.577 ns over 15,393, skew 0.625 ns
     - 1.884 to 2.539 ns over 15,409, skew 0.457 ns
   * - ``out_clk``, ``reg_clk``
     - 1.011 to 1.192 ns, 0.738 to 0.850 ns
     - 1.020 to 1.250 ns, 0.736 to 0.828 ns

No clock's worst slack at either level or flat falls more than 0.1 ns below
release 1.3's: the largest falls are the partition's ``core_clk`` setup,
0.0998 ns, and the top's ``out_clk`` setup, 0.089 ns. The top's 268 hold
buffers (release 1.3: 9) sit mostly on the merge's inputs from the
partitions: the partition's clock insertion is 0.08 ns shorter than release
1.3's, so the partition flops that launch into the merge arrive earlier
than the merge's registers that capture. Pictures: placement by unit in
``runs/evb_group.png`` and ``runs/shilka_evb.png``, the band in
``runs/shilka_evb-band.png``, and the core clock trees in
``runs/evb_group-core_clk.png`` and ``runs/shilka_evb-core_clk.png``.

**Flow-to-sign-off correlation on release 1.4's layouts** (``make
correlation``, ``runs/excerpts/correlation-1.4.txt``): the partition's ``core_clk`` global-route slack lies +0.101 ns from sign-off's (flow 0.555, sign-off 0.454, the flow optimistic on the worst path and pessimistic by 0.040 ns on average over the 100 worst endpoints); the top's ``core_clk`` -0.296 ns (0.377 against 0.673), ``out_clk`` -0.213 ns (1.783 against 1.996) and ``reg_clk`` +0.015 ns (limit 0.5 ns, 1% of its period); every clock's hold within 0.016 ns. The target of 0.1 ns is missed on three clocks and listed (``signoff/pending``).

**Listed misses of release 1.4.** The flow-to-sign-off correlation
(``signoff/pending``), with the three fits of record rc-calibration-2. Not
misses, but given up against release 1.3 and within the release's
allowance: the partition's ``core_clk`` setup by 0.0998 ns and the top's
``out_clk`` setup by 0.089 ns; the partition's utilization rose to 54.2%;
the top has 259 hold buffers more.

Release 1.3
-----------

**Release 1.3 is signed off.** It recovers clock power on release 1.2's
function with smaller clock trees at both levels. One ``make -j2 signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``224fc5f``, with an
empty build folder, built release 1.1's layouts and release 1.2's ECO as
the start that release 1.3's frozen checks read, built release 1.3 at both
levels and gives **SIGNOFF PASS at** ``evb_group-power`` **and**
``shilka_evb-power`` with their power goals; every own check on release
1.3's layouts passes, and ``signoff run --release`` passes on both
(record release-7). The clock network falls from 9.700 to 4.789 mW
(-50.6%) in each partition and from 9.235 to 4.673 mW (-49.4%) in the
top's own cells, and the block from 125.42 to 100.85 mW at the typical
corner. One target is missed and listed: the partition's flow-to-sign-off
correlation on ``core_clk`` (-0.151 ns against 0.1 ns), while the top's,
listed since release 1.1, meets it on release 1.3's layout. The release
1.3 section below gives what changed, the figures before and after, and
the listed misses.

Release 1.3 is commit ``224fc5f``. Its figures come from one ``make -j2
signoff SIGNOFF_RECORD=--record`` on a clean checkout of that commit, with
an empty build folder: 2 h 13 min (7,959 s) of wall time, ``SIGNOFF PASS
evb_group-power: 30 passed`` and ``SIGNOFF PASS shilka_evb-power: 31 passed``
with the power goals, and every own check on release 1.3's layouts passing
(record release-7). After the make had written its record, ``signoff run
--release`` passed on ``evb_group-power`` (31 checks, 398 s) and ``shilka_evb-power``
(32 checks, 748 s), each with its own ``--out``. ``make handoff-power`` built release
1.3's hand-off views from its final layouts and passed all 67 checks in
7 min 32 s, with the pin order of both levels as released. The plan,
written from the measurements before the first full run, is in
"Integration notes", section "Clock trees and clock power"; its candidates
and the baseline are in record power-1, and the failed runs toward the
release in record release-6.

**What changed and why.** The clock networks took 9.700 mW of the
partition's 25.894 mW and 9.235 mW of the top's own 21.8 mW, and three
quarters of that in their buffers: given a list of buffers, the tree
builder had taken ``sg13g2_buf_16``, whose input alone loads its driver as
much as eight flops, for the root, every level and every leaf. Release 1.3
builds both trees from ``sg13g2_buf_8`` above ``sg13g2_buf_4`` leaves (the
partition's root ``sg13g2_buf_8``, the top's ``sg13g2_buf_16`` for its trunk
from the south edge), without dummy loads, sizes the gated nets' leaves
down as well, which the tree builder leaves at the tree buffer, and
balances the partition to its latest flop, since the macros now arrive
after the flops. A review of the plan before the first full run found six
faults (Design review, rows P-1 to P-6), and the last two of these
changes come from it. Two more changes came from the release runs
(record release-6): the partition places its pins from the released
order (``doc/pins/evb_group.txt``), as the top does, since its pin placer
follows the netlist; and it keeps signal wires out of its pin-free north
and east margins, so that its final abstract ends at the core as the early
one does and the top, built on the early abstract, matches the final views
that sign-off reads. The RTL, benches, cases, synthesis, floorplan, pins,
grid and constraints are release 1.2's; the synthesized netlists of both
levels equal release 1.2's byte for byte, so no power report asked for an
RTL change.

**How commit** ``224fc5f`` **carries each release.** ``rtl/``, ``model/`` and ``tb/`` stay release
1.1's, and release 1.2's RTL, model and benches are made by applying the
locked patches of ``eco/span/`` to a copy under ``build/eco/span/src`` (``make
span-src``). Release 1.3 is built from that copy with the flow's own rules,
in ``build/evb_group-power`` and ``build/shilka_evb-power``, with the settings
of ``flow/LEVEL/variant_power.tcl`` read after each level's own. So the
patches stay the one source of release 1.2's function, release 1.1 still
rebuilds exactly from the same files (its partition's final netlist and
DEF were equal byte for byte in release 1.3's runs), and release 1.3
differs only where its variant files and the guarded clock tree procedures
say. To rebuild: release 1.3 is ``make -j2 signoff`` on that commit, which
also builds release 1.1's layouts and release 1.2's ECO as the start that
its frozen checks read; releases 1.1 and 1.2 are ``make -j2 signoff-1.2`` on
that commit, or ``make -j2 signoff`` on commit ``3ff5321`` (release 1.2) or ``2f718a0``
(release 1.1).

**The partition**, release 1.2 against release 1.3 (sign-off of each
release run; the clock network by ``scripts/clock_power.py``,
``runs/excerpts/evb_group-clock-power-1.2.txt`` and ``-1.3.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Clock network, typical, workload
     - 9.700 mW, 1,090 cells
     - 4.789 mW (-50.6%), 1,069 cells (goal at most 7.76 mW)
   * - Root and trunk buffers
     - 2.116 mW, 281 ``buf_16``
     - 1.139 mW, 302 ``buf_8`` and 15 ``buf_4``
   * - Leaf buffers
     - 4.560 mW, 611 ``buf_16``
     - 1.140 mW, 610 ``buf_4``
   * - Skew-repair delay cells
     - 0.645 mW, 37
     - 0.363 mW, 47
   * - Dummy loads
     - 0.228 mW, 66
     - none
   * - Clock gates
     - 0.235 mW, 95
     - 0.233 mW, 95
   * - Clock wires, sink pins
     - 1.155 mW, 0.761 mW
     - 1.153 mW, 0.761 mW
   * - Levels from the port to a sink
     - up to 13 clock cells
     - up to 14
   * - Partition power, typical
     - 25.894 mW
     - 20.883 mW (goal at most 23.9 mW)
   * - ``core_clk`` setup, slow
     - +0.618 ns
     - +0.554 ns (``u_arb.append_data[32]``)
   * - Recovery, slow
     - +0.139 ns
     - +1.343 ns
   * - Hold, fast
     - +0.043 ns
     - +0.062 ns
   * - Clock insertion (mean) and skew
     - 1.653 ns, 0.191 ns
     - 1.791 ns, 0.293 ns (goals at most 3.2 and 0.35 ns)
   * - Flow's final clock report, flops and macros
     - 1.564 to 1.815 ns, skew 0.251 ns
     - 1.739 to 2.032 ns, skew 0.293 ns
   * - Clock slew at the sinks, typical
     - 47 ps
     - 70 ps (limit 150 ps)
   * - Hold buffers
     - 281
     - 298
   * - Utilization, logic cells and every cell
     - 53.2% and 66.3%; clock tree 7.54 points
     - 53.0% and 61.6%; clock tree 3.04 points
   * - IR drop
     - 0.042%
     - 0.026%
   * - Coverage, mutants
     - 99.39% and 99.67%, 27 of 30 and 20 of 20
     - the same

**The top**, release 1.2 against release 1.3 (sign-off's tables and path
reports; ``runs/excerpts/shilka_evb-clock-power-1.2.txt`` and ``-1.3.txt``,
shilka_evb-slacks-1.2.txt and -1.3.txt, shilka_evb-clock-tree-1.3.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Clock network of the top's own cells, typical
     - 9.235 mW, 1,302 cells
     - 4.673 mW (-49.4%), 1,135 cells (goal at most 7.38 mW)
   * - Root and trunk buffers
     - 2.420 mW, 327 ``buf_16``
     - 1.234 mW, 307 ``buf_8``, 38 ``buf_16``, 8 ``buf_4``
   * - Leaf buffers
     - 4.236 mW, 742 ``buf_16``
     - 1.091 mW, 738 ``buf_4``, 2 ``buf_16``, 1 ``buf_8``
   * - Skew-repair delay cells
     - 0.043 mW, 33
     - 0.157 mW, 9 ``buf_16``
   * - Dummy loads
     - 0.256 mW, 168
     - none
   * - Clock gates
     - 0.083 mW, 32
     - 0.083 mW, 32
   * - Clock wires, sink pins
     - 1.394 mW, 0.805 mW
     - 1.312 mW, 0.797 mW
   * - By clock: ``core_clk``, ``out_clk``, ``reg_clk``
     - 7.446, 1.708, 0.082 mW
     - 3.861, 0.777, 0.036 mW
   * - Levels from the port to a sink, ``core_clk``
     - up to 13 clock cells
     - up to 14
   * - Top power with four partitions, typical
     - 125.42 mW (own cells 21.85 mW)
     - 100.85 mW (own cells 17.32 mW; goal at most 115.5 mW)
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.718, +1.540, +21.815 ns
     - +0.631, +2.085, +21.897 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.046, +0.149, +0.152 ns
     - +0.070 (a source link into ``u_group3``), +0.129, +0.159 ns
   * - Recovery and removal, slow and fast
     - +5.067 and +0.382 ns
     - +5.279 and +0.368 ns
   * - Top clock insertion (mean), skew, slew at the sinks (sign-off)
     - 1.837 ns, 0.204 ns, 39 ps
     - 2.094 ns, 0.328 ns, 103 ps (limit 150 ps)
   * - Flow's final clock report, core domain with the partitions' flops
     - 1.798 to 2.139 ns, skew 0.341 ns
     - 1.952 to 2.368 ns, skew 0.416 ns
   * - Hold buffers of the top
     - 116
     - 9
   * - IR drop, top (worst region)
     - 0.062%
     - 0.077% (VDD, north spine)

**Flat across both levels** (``make flat-timing``, every copy of the
partition on its own extraction; per clock by ``scripts/clock_slacks.py
--flat``, ``runs/excerpts/flat-slacks-1.2.txt`` and ``-1.3.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, slow: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.618, +1.540, +21.815 ns
     - +0.554, +2.085, +21.897 ns
   * - Hold, fast: ``core_clk``, ``out_clk``, ``reg_clk``
     - +0.042, +0.149, +0.152 ns
     - +0.062, +0.129, +0.159 ns
   * - ``core_clk`` over all 15,393 core sinks (limits 5.1 ns, 0.7 ns)
     - 1.626 to 2.327 ns, skew 0.529 ns
     - 1.766 to 2.577 ns, skew 0.625 ns
   * - ``out_clk``, ``reg_clk``
     - 0.958 to 1.149 ns, 0.705 to 0.816 ns
     - 1.011 to 1.192 ns, 0.738 to 0.850 ns

No clock's worst slack at either level or flat falls more than 0.1 ns
below release 1.2's: the largest fall is the top's ``core_clk`` setup, 0.087
ns. Pictures of the core clock trees, by level from the port:
``runs/evb_group-core_clk.png`` and ``runs/shilka_evb-core_clk.png`` (releases
1.1 and 1.2), ``runs/evb_group-power-core_clk.png`` and
``runs/shilka_evb-power-core_clk.png`` (release 1.3); placement by unit in
``runs/evb_group-power.png`` and ``runs/shilka_evb-power.png``.

**Flow-to-sign-off correlation on release 1.3's layouts** (``make
correlation-power``, ``runs/excerpts/correlation-1.3.txt``): the top's
global-route slack now lies within 0.1 ns of sign-off's on every clock
(``core_clk`` -0.046 ns, ``out_clk`` -0.092 ns; release 1.2: -0.226 and
-0.172 ns), so the top's listed miss does not hold on release 1.3's
layout. The partition's ``core_clk`` now misses it: -0.151 ns (release 1.2:
-0.053 ns), with the flow pessimistic, by 0.064 ns on average over the 100
worst endpoints (release 1.2: 0.028 ns optimistic). On the worst path,
``u_arb.append_data[32]``, the flow puts the launch clock 0.099 ns and the
capture clock 0.070 ns later than sign-off, 0.021 ns of the gap after the
common path's credit, and reads the trunk's nets up to 46% heavier (47.5
against 32.5 fF) while the leaf nets agree within 6%; the data path reads
0.130 ns slower, 0.057 ns of it spread over the stages that both paths
share and the rest where the flow's and sign-off's worst paths take
different branches of the same cone. The flow's clock wire parasitics were
fitted on release 1.2's trees of sixteen-drive buffers (row P-6) and were
not fitted again.

**Listed misses of release 1.3.** The partition's flow-to-sign-off
correlation on ``core_clk`` (-0.151 ns against 0.1 ns, above), in
``signoff/pending``. No attempt to close it was made in this release. Not
misses, but given up against release 1.2 and within the release's
allowance: the flat core skew rose from 0.529 to 0.625 ns (limit 0.7 ns),
the top's ``core_clk`` setup fell by 0.087 ns and the partition's by 0.064
ns, the clock trees have one level more, and the partition has 17 hold
buffers more.

Closed and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the specification (``doc/``), the protocol models, the reference model,
the whole RTL at full size, both testbenches with coverage and mutants in CI,
constraints by mode at both levels, both levels from RTL to GDS with SIGNOFF
PASS at each and every own check passing (release 1.0, release 1.1 and
release 1.2, each in one clean run of its commit), the eight findings of
release 1.1 (rows V1-1 to V1-8 in "Design review"; V1-2 but for the top's
``core_clk`` and ``out_clk``), the ``out_clk`` margin of +1.0 ns, the stand-alone
hand-off SDCs, the ECO as the last stage of the top's chain, the hand-off
views (``make handoff``, and ``make handoff-span`` for release 1.2), the pin
order of both levels as released and the rebanked memory map with its bench
check, and the integration notes ("Integration notes"). Release 1.2
closes the creep of the window base once a walk request has been compared,
with the span hold and the unset-R rule that the review of its
specification asked for (rows S-1 and S-2), as a functional ECO on release
1.1's routed partition with its own sign-off at both levels. Release 1.3
recovers half the clock-network power of both levels (rows P-1 to P-6),
signed off at both levels with its power goals in one clean run of its
commit, with its own checks, hand-off views and pin order as released.

Open:

- the flow-to-sign-off correlation (``signoff/pending``): on release 1.3's
  layouts the partition's ``core_clk`` global-route slack lies 0.151 ns below
  sign-off's, against 0.1 ns (the flow pessimistic by 0.064 ns on average
  over the 100 worst endpoints), from the trunk's clock nets, which the
  flow reads up to 46% heavier than extracted, and from the data path's
  estimate (section "Release 1.3"); the top of release 1.3 meets it on
  every clock. On release 1.1's and 1.2's layouts the top's ``core_clk`` and
  ``out_clk`` lie 0.226 and 0.172 ns below (release 1.1's run in
  record release-4; the top is the same in release 1.2), from
  single-drive gates on long nets in the band and the clock wires'
  estimate; the best figure there was -0.113 ns (release-3). A tighter slew
  target for repair at global route has not been tried;
- the flow's hold margins and fitted clock wire parasitics were measured on
  release 1.2's trees and were not fitted again on release 1.3's (row P-6);
- the source links take hold buffers in the edge channels, because the port
  budgets count from the top's mean clock arrival, about 0.3 ns before the
  partitions' input registers;
- what the span limit does not close ("Shilka-EVB specification", "Known
  limitations"): R that crept or was set before the first compare after a
  core reset; a partition left behind by the walk, whose R can then read as
  ahead of it (row S-3); inside the span a run of corrupted headers still
  carries R up to 16,383 counts ahead; the window flag does not tell a span
  drop from any other window drop, and the ID register reads the same in
  both releases. Release 1.1's own RTL keeps the creep;
- tests that the review asked for and that are not written: the sweep of a
  header against a compare (row S-7), the stall at the top (S-1 in the top
  bench) and S-4's second half with requests up to 989 (a wrap half stands
  in). The benches see the span hold only through the verdicts that follow
  it; a core reset that clears the hold shows at no port; the top run
  ``span_hold`` admits a header by the hold but ends before its event is
  built (that would take 16,381 more events); ``span_stall`` does not show a
  rejoin clearing the hold (``span_unset`` does);
- the protocol models were not run on the adopted rule (they checked a
  different span rule at SPAN 1 and WINDOW 1);
- a difference found while the specification was revised: at a distance of
  exactly 32,768 from the last compared count, the walk's head test in the
  RTL (``behind()`` in ``evb_walk``) keeps a queued head that the reference
  model frees; no released or release 1.2 case reaches it, and the
  specification's "Index unit" wording is left as released;
- the ECO's detailed router moved the wires of 329 neighbours besides the
  113 nets that the patch touches (442 rerouted, goal at most 500, which
  comes from the development runs' counts rather than from the patch alone);
  holding every other wire was not tried. The five worst paths through the
  new logic come from the ECO's own extraction, not from sign-off's;
- mutant survivors that no port test separates, with their reasons
  (record mutants-1).

Release 1.2
-----------

**Release 1.2 is signed off.** It limits the span of the window base R, a
weakness that release 1.1 listed, and is made as a functional ECO on
release 1.1's routed partition: 70 cells added, none moved, resized or
removed, one new register, and the top's layout as it was. One ``make -j2
signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit ``3ff5321``,
with an empty build folder, rebuilt release 1.1 at both levels, made the
ECO on it and gives **SIGNOFF PASS at all four configurations**
(``evb_group``, ``shilka_evb``, ``evb_group-span``, ``shilka_evb-span``) with the
die-area goals and the ECO's own goals; every own check on both releases'
layouts passes ("Every sign-off step passed", record release-5). The
release 1.2 section below gives what changed, its figures and its listed
misses. The flow-to-sign-off correlation of the top stays listed, with
release 1.1's figures, since the top's layout did not change.

Release 1.2 is commit ``3ff5321``. Its figures come from one ``make -j2 signoff
SIGNOFF_RECORD=--record`` on a clean checkout of that commit, with an empty
build folder: 1 h 58 min (7,093 s) of wall time, SIGNOFF PASS at
``evb_group`` (29 checks), ``shilka_evb`` (30), ``evb_group-span`` (30) and
``shilka_evb-span`` (31), and every own check passing on both releases'
layouts (record release-5). After the make had written its record,
``signoff run --release`` passed on ``evb_group-span`` (31 checks, 291 s) and
``shilka_evb-span`` (32 checks, 778 s), each with its own ``--out``. ``make
handoff-span`` built release 1.2's hand-off views from the ECO's layouts and
passed all 67 checks in 489 s, with ``make check-pin-order`` matching the
released order at both levels.

**What changed and why.** A run of corrupted headers, each within WINDOW of
the one before, could carry R, and with it the walk end, any distance from
the walk, until the modulo compares freed fragments before their event
("Shilka-EVB specification", "Known limitations"). From release 1.2 the
window also ends 16,383 counts above the last count compared for a walk
request: a header beyond that is a window drop and does not move R. A span
hold lets R rejoin the headers once a stalled walk comes back within the
span, and once a request has been compared a stale header leaves an unset R
unset ("Interfaces and registers", section "Span limit on the window
base", which derives the span and the spills it takes). The last two came
from a review of the specification change, which read none of the RTL
(Design review, rows S-1 to S-17). The change is one unit, the page
allocator; the partition's ports, pins, outline and abstract, and the top,
are release 1.1's.

**How it is made.** Release 1.1's RTL, model, benches and flow are
unchanged, so ``make`` rebuilds release 1.1 exactly (its netlists were equal
byte for byte to release 1.1's release run at every stage compared). The
change lives in ``eco/span/``: patches of the RTL, model and benches applied to
a copy under ``build/``, release 1.2's own cases, and a scripted ECO stage on
release 1.1's final partition, which finds the five nets that the change
joins in the release's netlist and proves each equal to its expression by
SAT, adds the synthesized patch in free sites with every other cell locked,
joins the new register to the nearest clock leaf with room and to the scan
chain with room, routes only the changed nets, repairs on the extracted
wires, fills and writes the views (record eco-span-1). Release 1.1 has no
spare cells, so this is an all-layer ECO; "Integration notes" says what a
metal-only change would need.

**The re-released case.** Release 1.2's copy of the partition case ``window``
(``eco/span/cases/window.txt`` of that commit, now
``tests/cases/evb_group/window.txt`` with the generators' one banner)
differs from the released one in exactly the
58 records that ``model/span_probe.py --span 16383 --rule hold`` lists, all
in trace ``window_creep`` (24 fates, 34 window-base and register reads), and
in its header line; ``make test-compare-window`` checks it record by record
(2,190 records, 58 differ, 58 listed) and fails on its bad case. Every other
released partition case and every top run is read unchanged. Five more
partition cases (``span_harm``, ``span_longest``, ``span_stall``, ``span_unset``,
``span_pair``) run in the window run, so the bench keeps twelve runs, and the
top bench has an eleventh run, ``span_hold``. On release 1.1's RTL the
re-released case fails (first ``walk_last is 1/18233, expected 1/17233``), as
do span_harm (``walk_last is 1/32101, expected 1/16101``, the walk end carried
past half the count space), span_stall, span_unset and span_pair, and
span_longest passes (``make span-cases-on-1.1``). On release 1.2 all pass; the
released benches' figures are unchanged (walk latency 5, append and walk
rates 2.00, 15,549 cycles in the workload run, the top's runs as released).

**The ECO's figures**, release 1.1 against release 1.2 (sign-off of the
release run; flat timing from ``make flat-timing`` on both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition cells
     - 19,827 placed, 2,985 registers
     - 19,897 placed (70 added, 0 removed, resized or moved), 2,986 registers
   * - Nets rerouted in the partition
     -
     - 442 (113 that the patch and its repair give a new pin, the rest neighbours that the router moved; goal at most 500)
   * - Partition ``core_clk`` setup, slow
     - +0.713 ns
     - +0.618 ns (``compared_event[3]``, which now drives the span test as well, to ``u_index.pair_earliest[0]``)
   * - Partition recovery, slow
     - +0.146 ns
     - +0.139 ns
   * - Partition hold, fast
     - +0.042 ns
     - +0.043 ns
   * - Partition clock tree
     - 1.646 ns mean insertion, skew 0.192 ns
     - 1.653 ns, skew 0.191 ns
   * - Top ``core_clk``, ``out_clk``, ``reg_clk`` setup, slow
     - +0.718, +1.540, +21.815 ns
     - +0.718, +1.540, +21.815 ns
   * - Top hold, fast (``core_clk``, ``out_clk``, ``reg_clk``)
     - +0.050, +0.149, +0.152 ns
     - +0.046 (a source link's port into ``u_group3``, from the partition's new views), +0.149, +0.152 ns
   * - Flat, both levels
     - setup +0.712 ns, hold +0.041 ns; 15,389 core sinks, skew 0.522 ns
     - setup +0.618 ns, hold +0.042 ns; 15,393 core sinks, latest 2.327 ns, skew 0.529 ns
   * - Power, typical, sustained workload
     - partition 25.88 mW; top 125.37 mW
     - partition 25.89 mW; top 125.42 mW
   * - Paths through the new logic (the ECO's extracted wires)
     -
     - worst setup +1.333 ns, worst hold +0.261 ns (the span hold's scan link); five of each, with drivers, loads and slews, in ``runs/excerpts/evb_group-span-paths-3ff5321.txt``
   * - Coverage, mutants
     - partition 99.39% and 99.66%, 27 of 30 and 20 of 20; top 26 of 30 and 19 of 20
     - partition 99.39% and 99.67%, 27 of 30 and 20 of 20; top 99.50% and 99.45%, 26 of 30 and 19 of 20
   * - Scan chains of a partition
     - 747, 747, 747, 744
     - 747, 747, 747, 745; all 20 of the top shift on the final netlists

Listed misses of release 1.2: the flow-to-sign-off correlation of the top
(unchanged from release 1.1, see "Closed and open at release 1.3"). The
weaknesses that the review, the benches and the ECO's runs found and did
not close are listed in "Closed and open at release 1.3".

The ECO in the partition
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes one unit, the page allocator (``evb_page_alloc``) of the
partition, and makes the change as an ECO on release 1.1's routed partition.
The top's RTL, netlist, placement, clock tree and wires are release 1.1's; it
takes the partition's new timing views and GDS. The partition's ports, pins,
pin order, outline and abstract do not change: the abstract and the pin list
written from the ECO's layout equal release 1.1's, byte for byte, and only
the timing views differ, by a few picoseconds on each arc (the clock leaf
with the new register, and the rerouted nets). The ID register reads the
same in both releases.

What the ECO adds, all in the partition:

- the span limit's logic, synthesized alone from the same expressions as the
  RTL change, between five nets of release 1.1's netlist that compute the
  allocator's window test, its test of a header above R, its stale test, its
  enable of R and the data input of the register that says R is set. Each
  of these nets is found in the netlist and proved equal to its expression
  before any cell is placed. The new window test, the new enable of R and
  the new data input take over the loads of the old ones;
- one register, the span hold, a scan flop with asynchronous reset on the
  nearest leaf of the core clock tree that is below the fanout limit, with
  the reset and scan enable of the scan flop beside it, stitched into that
  flop's chain right after it;
- buffers from repair on the extracted wires where the change breaks a
  limit: the compared count's registers then drive more than the fanout
  limit of eight.

Every cell of release 1.1 keeps its master and its place; the new cells take
free sites next to what they connect to, and only the nets that the change
touches lose their wires, although the detailed router also moves the wires
of some neighbours to clear them. The run record "ECO of the span limit"
gives the counts and figures.

A metal-only change
^^^^^^^^^^^^^^^^^^^

Release 1.1 has no spare cells, so this ECO adds cells on free sites and is
an all-layer change: the partition's front-end layers change where the new
cells stand, and its GDS must be made again from Activ up. A metal-only
change would have needed spare cells placed before release 1.1 was taped
out, within reach of the page allocator's registers: for this change about
60 small gates of the kinds that its synthesis uses (inverters, NAND and NOR
of two to four inputs, AND-OR-invert and OR-AND-invert gates, an XOR and an
XNOR), one scan flop with asynchronous reset and a few one-drive buffers,
each with its inputs tied and kept from optimization, and spare flops left
free for the clock tree builder. The patch would then be mapped onto those
spares, and only Metal1 to Metal5 and their vias would change, which the
frozen check of the base layers holds. The flop would still need a place on
a clock leaf below the fanout limit, so a spare flop should sit on a leaf
with room. The top needs nothing in either case.

Release 1.1
-----------

**Release 1.1 is signed off.** One ``make -j2 signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit ``2f718a0``, with an
empty build folder, rebuilt both levels from RTL to GDS and gives **SIGNOFF
PASS at both levels** with the die-area goals, with the released benches
unchanged, and ``signoff run --release`` passes at both levels on its final
layouts (record release-4). It fixes four findings of a review of release
1.0 at their causes (rows V1-1 to V1-4 in "Design review") and four more
that its own runs found (V1-5 to V1-8). The project's own checks on the
final layouts pass, and the make ends with "Every sign-off step passed".
One target of the release is missed and listed in ``signoff/pending``: the
flow's global-route slack of the top's ``core_clk`` and ``out_clk`` lies
0.226 and 0.172 ns from sign-off's, against a limit of 0.1 ns, with the
flow on the pessimistic side (see "Closed and open at release 1.3"). Every
figure of the targets below names its run.

What changed since 1.0, and why, each finding with its figure before and
after. "Release run" is the clean run of commit ``2f718a0`` in
record release-4. Rows V1-1 to V1-4 come from the review of release 1.0,
rows V1-5 to V1-8 from release 1.1's own runs.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Before
     - After (release run)
     - Run
   * - V1-1: ``out_clk`` met by 0.1 ps; the read pointer's select reached the FIFO's 66 bits through seven one- and two-drive buffers, and the storage and multiplexer spread over 1.6 mm of the band
     - FIFO storage, read multiplexer, read side and word stage in one fenced group under the spine's mouth, found by the hierarchy's register names; the multiplexer in nine slices, each with its own copy of the read pointer (function and read latency unchanged, released benches pass); the top's electrical and setup repair without ``buf_1``, ``buf_2`` and the delay cells; every register of the output stage in the north spine with the ``evt_ready`` logic that loads them (two of them had been left in the band, about 1 mm of wire from the pin and back)
     - 1.0: +0.0001 ns at sign-off; data path 7.32 ns
     - +1.540 ns at sign-off; the five worst run from ``evt_ready`` into the output register with data paths of 2.13 to 2.16 ns, and no FIFO read path is among them
     - record fifo-read-1, record release-3, ``runs/excerpts/shilka_evb-out_clk-2f718a0.txt``
   * - V1-2: the flow's estimate read ``out_clk`` +0.208 ns at global route against 0.000 ns extracted; its layer table had no TopMetal1 row
     - layer table fitted per level, layer and corner to sign-off's extraction of the 1.0 layouts, net by net (``make rc-lengths rc-fit``); repair margins at global route set from the measured spread
     - 1.0, worst path, flow minus sign-off: partition ``core_clk`` -0.121 ns, top ``core_clk`` -0.097, ``out_clk`` +0.284, ``reg_clk`` +0.024
     - partition ``core_clk`` -0.053 ns; top ``core_clk`` -0.226 and ``out_clk`` -0.172, both misses on the flow's pessimistic side (mean -0.151 and -0.061 over the 100 worst endpoints); ``reg_clk`` -0.006; hold within 0.04 ns on every clock
     - record rc-calibration-1, record release-4 (``make correlation``)
   * - V1-3: the hand-off SDCs sourced ``at_mean_arrival`` from the sign-off installation
     - one SDC per level, mode and corner with every budget a number from the final layout, written by scripts/handoff_sdc.tcl; ``make handoff`` compares every port path's slack with the project's constraints and fails on an SDC that reads a file outside ``build/handoff/``
     - 1.0: not readable outside this machine
     - 12 SDCs; worst port-slack difference 0.004 ps over 719 to 6,720 paths per level, mode and corner; all 67 checks of ``make handoff`` pass in 453 s
     - ``make handoff`` on the release run's layouts; ``make test-handoff``
   * - V1-4: the ECO's routing stopped (DRT-1010 in the same database, DRT-0206 from its DEF)
     - extraction in a stage of its own, which had rewritten the routed wires; the ECO repairs and routes only the nets it changes, in the routed database, as the last stage of the top's chain; a resized cell is freed from FIRM before legalization
     - 1.0: outside the chain
     - in the chain of the release run: 6 hold buffers added, 12 nets routed again to 0 violations in 250 s
     - record eco-1, record release-4
   * - V1-5: the top's worst ``core_clk`` path was the CSR's 32-bit event counter, a 30-gate ripple with 8.59 ns of data path
     - the counter split at bit 16, the upper half counting on a register set one count ahead when the lower half is all ones; value, timing and register map unchanged; ``make check-event-counter`` proves it by k-induction
     - release-3: +0.155 ns at sign-off, after the ECO's repair from -0.201 ns
     - the counter's worst path +3.388 ns; the top's worst ``core_clk`` path +0.718 ns, in the framer
     - record release-4
   * - V1-6: legalization after repair at global route moved every cell, pushing logic and clock buffers up to 300 um along the strip under the north partitions
     - only the cells that repair added or resized move (as in the ECO); the strip 15 rows high, the FIFO read region 55 rows
     - a development run: 176,296 um of displacement, +9% of HPWL, ``core_clk`` from +0.28 ns before repair to -0.93 ns after it
     - repair at global route moved 796 new and 44 resized cells, +1% of HPWL; ``core_clk`` from -0.569 ns before repair to +0.492 ns
     - record release-4
   * - V1-7: the top's pins followed each build's placement
     - every signal pin placed where release 1.0's order (``doc/pins/shilka_evb.txt``) puts it
     - release-3: 117 north-edge and 23 south-edge pins moved
     - ``make check-pin-order``: both levels match the released order
     - record release-4
   * - V1-8: synthesis shared inverters between the register port's two sides, which sat in the band with both nets across the spine's mouth
     - a cell driven only from the spine that feeds it joins the spine
     - a development run and CI: 180 nets across the mouth at placement (bound 151)
     - 133 at placement, in CI too
     - record release-4

Flow fixes that release 1.1's attempts needed (record release-3): a clock
net over the kit's fanout limit of 8 is split behind new buffers after the
tree is built (the register port's tree root drove 16 once its sinks lay
close together in the spine); antenna repair on detailed wires ends its
round once the diodes of a failed placement are placed, and the step that
moves a stray diode releases it from FIRM. Smaller items: placement
pictures by unit of both levels and the top's ``core_clk`` tree (``make
pictures``, from the release run's layouts), and kit files named through
``$PDK_ROOT`` and ``$FLOW_HOME`` only.

- Release 1.1 is commit ``2f718a0``. Its figures come from one ``make -j2
  signoff SIGNOFF_RECORD=--record`` on a clean checkout of that commit, with
  an empty build folder: 1 h 33 min (5,596 s) of wall time, SIGNOFF PASS
  for both levels and every own check passing ("Every sign-off step
  passed"). ``signoff run --release`` passed at both levels, each with its
  own ``--out``; the top's had to run once more after the make had written
  its record (record release-4).
- ``make handoff`` on those layouts passed, and ``make check-pin-order``
  matched both levels' committed orders.
- Listed misses: the flow-to-sign-off correlation of the top's ``core_clk``
  and ``out_clk`` (see "Closed and open at release 1.3", and ``signoff/pending``).

Targets and results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from its release run, ``make -j2 signoff
SIGNOFF_RECORD=--record`` on a clean checkout of commit ``2f718a0``
(record release-4), release 1.0's from its release run, the same command
on a clean checkout of commit ``e2eba9d`` (record release-1), each unless
the row names another run. ``runs/signoff.csv`` holds the recorded figures of
release 1.2's run, whose release 1.1 layouts and figures equal release
1.1's own run. Release 1.2 changes only the partition's page allocator; its
figures against release 1.1's are in the section "Release 1.2" above.
Release 1.3 changes the clock trees of both levels; its figures against
release 1.2's, at each level and flat, are in the section "Release 1.3",
from its release run of commit ``224fc5f`` (record release-7).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Release 1.0
     - Run (1.1)
   * - Core clock, slow 1.08 V 125 C, 5% OCV
     - 9.708 ns
     - partition setup +0.146 ns; top ``core_clk`` +0.718 ns (the framer's state register; the CSR's event counter +3.388 ns)
     - partition setup +0.152 ns; top ``core_clk`` +0.306 ns
     - sign-off of both levels
   * - Output and register clocks
     - 8.0 ns, 50 ns
     - ``out_clk`` +1.540 ns (``evt_ready`` to ``evt_data[17]``), ``reg_clk`` +21.82 ns; flat across both levels the worst setup path is the top's ``core_clk`` path, +0.712 ns
     - ``out_clk`` +0.0001 ns (the event FIFO's read pointer through its read multiplexer to ``u_out_stage.word_data[16]``), ``reg_clk`` +21.9 ns; flat across both levels 0.000 ns at the same endpoint
     - top sign-off; make flat-timing
   * - Hold at the fast corner
     - no violation
     - partition +0.042 ns; top +0.050 ns; flat across both levels +0.041 ns (fast, both modes)
     - partition +0.028 ns; top +0.056 ns; flat across both levels +0.027 ns (fast, both modes)
     - sign-off of both levels; make flat-timing
   * - Partition clock tree
     - at most 3.2 ns, skew 0.35 ns
     - 1.646 ns mean insertion, skew 0.192 ns, clock slew 47 ps (sign-off, extracted)
     - 1.640 ns mean insertion, skew 0.246 ns, clock slew 29 ps (sign-off, extracted)
     - partition sign-off
   * - Insertion delay, core skew
     - at most 5.1 ns, 0.7 ns
     - flat over all 15,389 core sinks: late arrivals up to 2.319 ns, skew 0.522 ns; ``out_clk`` 1.149 ns, ``reg_clk`` 0.816 ns at most
     - flat over all 15,388 core sinks: late arrivals 2.079 to 2.561 ns, skew 0.482 ns (earliest 1.881 ns with the early derate); ``out_clk`` 1.297 ns, ``reg_clk`` 0.898 ns at most
     - make flat-timing
   * - Walk latency
     - at most 6 cycles, equal to the model
     - 5 (model 5)
     - 5 (model 5)
     - partition sign-off, bench run workload
   * - Append rate
     - one line in 2 cycles, equal to the model
     - 2.00 (model 2.00)
     - 2.00 (model 2.00)
     - partition sign-off, bench run workload
   * - Walk rate
     - one line in 2 cycles, equal to the model
     - 2.00 (model 2.00)
     - 2.00 (model 2.00)
     - partition sign-off, bench run workload
   * - Event FIFO read latency
     - 2 ``out_clk`` cycles (specification)
     - as in 1.0: the released benches pass unchanged
     - one word per ``out_clk`` cycle through a stall, 34 words held (bench case stall_release)
     - top bench, run frames
   * - Partition utilization
     - 53% of the free core area, logic cells
     - 53.1% on the final layout; 66.1% with every cell but fill, 7.5 points of it clock tree
     - 53.1% on the final layout; 66.1% with every cell but fill, 7.6 points of it clock tree
     - make check-floorplan FLOOR_STAGE=6_final
   * - Plain channels at the top
     - at most 30 um
     - 14.70 um (margins) to 29.76 um (edge channels), only buffers (222) in the edge channels
     - 14.70 um (margins) to 29.76 um (edge channels), only buffers in the edge channels
     - make check-floorplan FLOOR_STAGE=6_final
   * - Nets across the spine's mouth
     - at most half its upright tracks (151) before routing
     - 133 at placement (151 at most), in CI's placement too; 150 on the routed layout
     - 143 at placement (151 at most), where CI checks it; 163 on the routed layout
     - make check-floorplan (placement of the release run)
   * - Cells in the spine's mouth
     - the north spine's only
     - none but the north spine's (and 514 fill cells)
     - none but the north spine's (the previous clean run of ``457f3ff`` had four antenna diodes of band gates in it)
     - make check-floorplan FLOOR_STAGE=6_final
   * - Top aspect ratio
     - about 1.3:1
     - 1.36:1 (2,651.04 x 1,945.44 um)
     - 1.36:1 (2,651.04 x 1,945.44 um)
     -
   * - Die area goals
     - partition 988,300 um2, top 5,157,500 um2
     - 988,220 and 5,157,439 um2
     - 988,220 and 5,157,439 um2
     - sign-off of both levels
   * - Static IR drop
     - 2% per rail (1.2% partition, 0.8% top)
     - partition 0.042%; top VDD 0.062% (north spine) and VSS 0.062% (edge channels)
     - partition 0.035%; top VDD 0.179% and VSS 0.117%, both in the north spine
     - sign-off of both levels; make ir-regions
   * - DRC, LVS
     - clean
     - partition DRC and LVS clean; top DRC clean (partitions as black boxes, checked in their own run; density not checked), LVS clean
     - partition DRC and LVS clean; top DRC clean (partitions as black boxes, checked in their own run; density not checked), LVS clean
     - sign-off of both levels
   * - Antennas
     - clean
     - clean at both levels (the partition's inputs are protected by diodes at the top, which sign-off cannot judge: their LEF has no gate area)
     - clean at both levels (the partition's inputs are protected by diodes at the top, which sign-off cannot judge: their LEF has no gate area)
     - sign-off of both levels
   * - Withdrawn 1024x64 macro
     - in no netlist
     - none, in the flow's and sign-off's final netlists
     - none, in the flow's and sign-off's final netlists
     - make check-withdrawn-macro-final
   * - Scan chains
     - full scan, chains within one clock domain
     - 4 x 744 to 747 per partition; top 1,719 and 1,718 core, 170 ``out_clk`` (the read pointer's 36 copies added), 95 ``reg_clk``; all 20 shift on the final netlist
     - 4 x 744 to 747 per partition; top 2 x 1,718 core, 134 ``out_clk``, 95 ``reg_clk``, each from the register nearest its scan input; all 20 shift on the final netlist
     - make check-scan-shift SCAN_STAGE=6_final
   * - Coverage
     - 90% of lines and branches
     - partition 99.39% and 99.66%; top 99.50% and 99.45%
     - partition 99.39% and 99.66%; top 99.50% and 99.44%
     - sign-off of both levels
   * - Mutants
     - signoff's bars
     - partition 27 of 30, control 20 of 20; top 26 of 30, control 19 of 20
     - partition 27 of 30, control 20 of 20; top 26 of 30, control 19 of 20
     - sign-off of both levels
   * - Power, typical corner
     - reported
     - 125.4 mW with the sustained workload's activity: each partition 25.88 mW, the top's own cells 21.8 mW
     - 126.8 mW with the sustained workload's activity: each partition 25.93 mW, the top's own cells 23.1 mW
     - top sign-off
   * - Partition cells
     - about 16,000
     - 15,210 logic cells, 19,827 placed
     - 15,210 logic cells, 19,820 placed
     - partition sign-off
   * - Macros
     - 12
     - 12
     - 12 (3 in each of 4 partitions)
     -
   * - Sign-off
     - SIGNOFF PASS at both levels
     - **PASS** at both levels in the make (``evb_group`` 29 checks passed, ``shilka_evb`` 30) and in ``signoff run --release`` (30 and 31)
     - **PASS** at both levels: ``evb_group`` 29 checks passed, ``shilka_evb`` 30
     - release run

``PAGES`` is 64, the allowed page count that comes nearest the planned 16,000
cells at the first synthesis (record pages-choice).

Release 1.0
-----------

**Release 1.0 is signed off.** One ``make signoff`` from a clean checkout of
commit ``e2eba9d`` rebuilt both levels from RTL to GDS and gives **SIGNOFF PASS at
both levels**, ``evb_group`` and ``shilka_evb``, with the die-area goals, and
every one of the project's own checks on the final layouts passes
(record release-1). Nothing stood on ``signoff/pending`` for that release.

- Release 1.0 is commit ``e2eba9d``. Its figures come from one ``make -j2
  signoff SIGNOFF_RECORD=--record`` on a clean checkout of that commit, with
  an empty build folder (record release-1): 1 h 44 min (6,274 s) of
  wall time, SIGNOFF PASS for ``evb_group`` and for ``shilka_evb``, and every
  own check passing.
- ``make handoff`` builds from the two final layouts, into ``build/handoff/``,
  the GDS (the top's with the partitions' merged in), LEF abstracts, Liberty
  at slow, typical and fast, logical and supply-connected netlists, SPEF at
  each corner and the SDC of each mode for both levels, reads each one back
  in the tool that uses it, and writes a manifest. On the release run's
  layouts it passed all 55 read-back checks in 127 s.
- The pin order of both levels is in ``doc/pins/``, written from the final
  layouts and matched line for line by ``make check-pin-order`` on the release
  run's layouts.
- Listed misses: none. Known limits are in "Closed and open at release 1.3".

RTL freeze
----------

The RTL was frozen at commit ``9d9e579``. Two changes to the top followed,
each for a reason from a report: the word stage on the event FIFO's read
side (commit ``dc71be9``), since sign-off read -0.771 ns on the read path that
spanned the die in one ``out_clk`` cycle (row L-4 in "Design review"), and the
filler kept for a stalled port (commit ``0b9a131``, row R3-1 of the review of
that change). Release 1.1 changed the top's RTL twice more, and both
changes pass the released benches unchanged: the event FIFO's read
multiplexer in nine slices, each with its own copy of the read pointer (row
V1-1), and the CSR's event counter split at bit 16 (commit ``93fa024``, row
V1-5). The partition's RTL is unchanged. The partition's outline is
written into its settings at 1,250.88 x 790.02 um (988,220 um2), the size
that gives 53% utilization for this netlist; the top's die follows from it
at 2,651.04 x 1,945.44 um (5,157,439 um2).

Layout pictures
---------------

The pictures of each level at release 1.3 are listed below. Those without a
release in their name are the ones that ``make pictures`` draws, and each
release that rebuilds both levels draws them again from its own layouts,
so from release 1.4 on they show the latest release.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Pictures
   * - ``evb_group``
     - 1,250.88 x 790.02 um
     - ``runs/evb_group.png`` (placement by unit), ``runs/evb_group-core_clk.png``; release 1.2's ECO: ``runs/evb_group-span.png``; release 1.3: ``runs/evb_group-power.png`` and ``runs/evb_group-power-core_clk.png``
   * - ``shilka_evb``
     - 2,651.04 x 1,945.44 um
     - ``runs/shilka_evb.png`` (placement by unit), ``runs/shilka_evb-band.png`` (the band and the spine's mouth; release 1.0's in ``runs/shilka_evb-band-release-1.0.png``), ``runs/shilka_evb-core_clk.png``; release 1.3: ``runs/shilka_evb-power.png`` and ``runs/shilka_evb-power-core_clk.png``
