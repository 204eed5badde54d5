ECO of the span limit on release 1.1's routed partition
=======================================================

Release 1.2 adds a span limit on the window base R, with the span hold and
the rule that a stale header leaves an unset R unset ("Interfaces and
registers", section "Span limit on the window base"). The change is made as
a functional ECO on release 1.1's final partition, with release 1.1's RTL,
benches and flow left as they are, so that ``make`` still rebuilds release
1.1 exactly. This record gives the ECO's method, each development run that
decided something, failed ones included, and the derivation of the ECO's
goals. The release run's figures are in runs/release-5.rst.

Method
------

``eco/span`` holds the change and the stage that applies it (``make
span-eco``):

1. ``rtl.patch`` changes ``evb_page_alloc`` (the span test, the span hold,
   the unset-R rule); ``model.patch``, ``bench.patch`` and ``top.patch``
   change the reference model, the generators and the benches. ``make
   span-src`` applies them to a copy under ``build/eco/span/src``, and the
   partition's own synthesis script synthesizes the patched RTL into
   ``build/evb_group-span/1_synth.v``, the netlist that equivalence holds the
   ECO's final netlist to.
2. ``span_logic.v`` is the added logic alone, written with the same
   expressions as the RTL change against five nets that release 1.1's
   netlist already has. ``synth_logic.tcl`` synthesizes it with the
   partition's library, cells left out and register mapping: 62 cells, one
   of them the span hold's register.
3. ``find_point.py`` finds those five nets (the ECO points) in release 1.1's
   final netlist: for each, among the nets in the fan-in of a named
   register whose own fan-in ends on exactly the registers of its
   expression, it proves each candidate equal to the expression by SAT in
   Yosys, and keeps the root of a buffer chain. Exactly one net must remain
   for each point; anything else stops the stage. ``make test-find-point``
   turns the driver of the window test into another function and shows the
   search fail (``find_point: FAIL window_hit must be exactly one net``).

   ====================  ===========  =====================================
   Point                 Net          Expression (evb_page_alloc)
   ====================  ===========  =====================================
   window_hit            ``_09734_``  the window test of release 1.1
   ahead_up              ``_06107_``  check_ahead not zero, bit 15 clear
   late_n                ``_09577_``  not late (stale test)
   move_old_n            ``_06110_``  not (check_valid and advance and window test)
   valid_old_d           ``_01356_``  data input of the register of R's valid bit
   ====================  ===========  =====================================

4. ``eco_edit.tcl`` (``5_5_span_route``) reads release 1.1's
   ``6_final.odb``, removes the fill, creates the 62 cells and their nets,
   moves the loads of ``window_hit``, ``move_old_n`` and ``valid_old_d`` to
   the new window test, the new enable of R and the new data input, and
   places each new cell at the middle of the release pins it connects to
   (drawn half way to the middle of the patch). Every other cell is locked
   while ``detailed_placement`` legalizes them, and the stage stops if any
   cell of release 1.1 has moved. The span hold's register becomes the
   release's scan flop: its clock comes from the nearest core clock leaf
   below the fanout limit of eight, its reset and scan enable from the scan
   flop on that leaf nearest to it, and it joins the nearest flop of a chain
   that stays within an even share of the flops with it. Only the changed
   nets lose their wires; incremental global routing, the detailed router
   and the antenna rounds then route them among the kept wires.
5. ``eco_extract.tcl`` (``5_5_span_route.spef``) extracts the routed ECO in
   a session of its own, with sign-off's capacitance scaling by corner.
6. ``eco_final.tcl`` repairs on those extracted wires (placement estimates
   for what repair adds), with every cell of release 1.1 locked, routes the
   nets that repair changes, fills, writes ``6_final.odb``, its DEF and
   netlist, extracts, and reports the five worst paths through the new
   logic at each corner.
7. The GDS, the views (one session a corner) and the top's GDS follow. The
   views' abstract and pin list are held byte for byte to release 1.1's.

Runs
----

All development runs read release 1.1's final partition from its release
run (runs/release-4.rst), which the release run of release 1.2 rebuilds
exactly: its clock-tree netlists of both levels are byte for byte the same.

Span limit alone (before the review of the specification)
  53 cells; two loads moved from ``_09734_``; 87 nets changed, routed with no
  violation. Repair with the flow's margins at global route (40% of slew and
  load, 0.08 ns of hold) then added 19 cells, among them 9 hold buffers on
  release 1.1 paths that the change does not touch (hold there was
  +0.045 ns, which release 1.1 signed off). Repair on the ECO's extracted
  wires now takes the margins of the top's ECO (10%) and 0.03 ns of hold,
  and the same run repaired only the 6 fanout misses that the change makes.
  The review of the specification then changed the rule (Design review,
  rows S-1 and S-2), and this layout was not signed off.

Span hold, four points
  61 cells. A trial sign-off of the partition failed ``equiv`` and ``rtl``
  on one register: ``walk_last_valid`` (R is set), whose data input release
  1.1 computes from the window test without R's enable, so the unset-R rule
  did not reach it. The fifth point ``valid_old_d`` was added. The same
  trial passed ``mutants`` (27 of 30), ``lvs``, ``drc`` and the rest, and
  ``frozen`` failed only on the new register's clock pin, which is now
  listed under ``except``.

Five points, chain 0
  62 cells and 8 fanout buffers. A trial sign-off passed every check but
  ``record`` (no row yet in runs/signoff.csv), with 465 nets rerouted. The
  floorplan check failed: the span hold had joined the nearest flop's
  chain 0, which became 748 long against an even share of 747 (chains of
  747, 747, 747 and 744 in release 1.1).

Five points, the chain with room (the ECO as released)
  62 cells, the span hold on ``clknet_leaf_127_core_clk_regs`` with the reset
  and scan enable of a flop 64.0 um away, joined into the chain of
  ``scan_in[3]`` (now 745) after ``compared_event[0]``, 138.5 um away; 105
  nets changed, routed with 0 violations and no antenna violation. Repair
  added 8 fanout buffers on 8 nets and found no setup or hold miss. The
  floorplan check passes (chains 747, 747, 747, 745). Against release 1.1's
  netlist: 70 cells added, none removed, none resized, none moved.

Top, first trial
  ``frozen`` stopped: ``frozen.start is the final layout itself``, since the
  ECO's top database is a copy of release 1.1's. The start is now release
  1.1's final DEF. The same trial passed ``frozen`` (15 items), ``slack``
  (+0.718 ns setup, +0.046 ns hold with the partition's new views) and
  ``equiv``, and failed ``mutants``: 25 of 30, with one survivor in the new
  logic, ``window_hit`` stuck at 0 in the condition that sets the span hold
  of ``u_group1``. No released top run sets the hold. The top run
  ``span_hold`` (release 1.2's top case, ``top.patch``) sets and uses the
  hold in every partition in four events; with the hold never set it fails
  with 41 errors, first ``register 0103 read 00010066, expected 00014063``.
  With it the top's mutant check caught 26 of 30, control 19 of 20, and the
  partition's 27 of 30, control 20 of 20.

Goals
-----

The ECO configurations' goals come from the patch's synthesized difference:

- ``cells_added`` at most 70: the 62 cells of the added logic synthesized
  alone, and one buffer for each register output that the added logic takes
  past the fanout limit of eight. The patch loads the outputs of the 16
  ``compared_event`` and 16 ``check_event`` registers; 8 of them were within
  one load of the limit.
- ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0: the patch keeps
  every cell of release 1.1 (the points' old drivers still drive the new
  logic).
- ``nets_rerouted`` at most 500: the 113 nets that the patch and its repair
  give a new pin (105 in the edit, 8 more split by repair), and the
  neighbours that the detailed router moves to clear the new wires. The
  development runs counted 465 and 442 nets in all; the bound leaves room
  over the second.
- The top: 0 for every one of these figures, since its netlist, cells and
  wires are release 1.1's.

The full synthesis of the patched RTL gives 16,737 cells against release
1.1's 16,710; that difference is not the patch's, since ABC maps the whole
partition again.

Not done
--------

- No spare cells exist in release 1.1, so the change is an all-layer ECO.
  "Integration notes", section "A metal-only change", says what a metal-only
  change would have needed.
- The router moves about three neighbours' wires for each net that the
  patch touches. Holding every other wire, as special nets from the DEF, was
  not tried.
