Release 1.1: legalization at global route, the released pin order, and the clean release run
=============================================================================================

The release run of record release-3 came from two commits in one build
folder. This record ends with one clean ``make -j2 signoff
SIGNOFF_RECORD=--record`` of one commit, from a clean checkout with an empty
build folder, at the pinned thread counts (partition 4 and 8, top 6 and 10),
and ``signoff run --release`` of each level beside it with its own
``--out``. Development runs took the partition's final layout of
record release-3, whose database the partition's unchanged flow built
again byte for byte in the release run, and rebuilt the top from the stage that a change touched.

A clean run of the previous release commit
------------------------------------------

A clean run of commit ``c443749`` (release-3's documents on ``262301d``)
was started first. It built the partition to SIGNOFF PASS (29 checks) and
the top to global route with the figures of release-3 to the picosecond
(``4_cts`` +0.295 ns, ``5_1_routed`` -0.466 ns, ``5_1_grt`` +0.042 ns),
which shows again that the flow repeats exactly. It was stopped in the
top's detailed routing by a kill that was meant for a development run, and
decided nothing else.

The CSR's event counter
-----------------------

Release-3's worst ``core_clk`` path at sign-off was the CSR's 32-bit event
counter: ``u_csr.event_written_q`` through about 30 ``nand2_2`` and
``nor2b_2`` stages into ``u_csr.event_count_q[28]``, 8.59 ns of data path,
+0.155 ns after the ECO had raised it from -0.201 ns. The counter is now
split at bit 16 (commit ``93fa024``). The upper half counts on
``low_ones_q``, which is set one count ahead, exactly when the lower half is
all ones, so no carry runs through more than 16 bits. The released benches
pass unchanged, with mutants at 26 of 30 and 19 of 20 as before. Since the
bench never counts 65,536 events, ``make check-event-counter`` proves by
k-induction that the register reads as a plain 32-bit counter::

  PASS  event counter of rtl/evb_csr.sv: equal to a 32-bit counter, proved by k-induction

and its bad case, whose upper half counts on the inverted carry, fails::

  summary:   failed assertion event_counter_proof._witness_.check_93 at event_counter_proof.sv:58.7-58.37 step 3
  FAIL  event counter of build/checks/test/evb_csr_carry.sv: no proof (sby exit code 2, ...)

Legalization at global route
----------------------------

The first development run with the counter and the released pin order
(below) read the top's ``core_clk`` at +0.280 ns on the routed estimates
before repair and at -0.928 ns at the end of global route, on
``u_merge.count_event[3]``. Repair had found no setup path under its 0.2 ns
margin, so the loss came after it, in legalization::

  total displacement     176296.1 u
  average displacement        8.2 u
  max displacement          277.0 u
  delta HPWL                    9 %

Release-3's run had moved cells by 100,765 um there, 4.7 um on average.
Read cell by cell against the stage before, 1,150 cells moved by more than
20 um. The largest moves lay in the ten rows between the FIFO read region's
top (1,099.98 um) and the north partitions (1,140.72 um): 42 of the
partition antenna diodes in one 60 um stretch of those rows moved about 300
um west along them, a clock load inverter with them, and about 150 of the
first round's new buffers ended in the strip between x = 1,100 and
1,650 um. On the path, an ``o21ai_1`` went 190 um east and its output net
from 16 um to 209 um, and the path's ``nor2_1`` drove 91 fF at 1.17 ns of
slew.

A second round of repair after the legalization, with every cell free as
before, was tried and not kept: it buffered 419 more nets, its legalization
moved cells by 181,100 um (up to 355 um), and the stage ended at -12.58 ns
of setup and -2.0 ns of hold, with clock buffers moved far enough to put
4.66 ns of latency on a ``core_clk`` leaf.

Two fixes followed, both in commit ``8048fd4``:

- legalization at global route moves only the cells that repair added or
  resized, and those that the fences move into their regions; every other
  cell is held LOCKED, as the ECO already did. The ECO and global route now
  share that procedure;
- the strip under the north partitions is 15 rows high (56.70 um) and the
  FIFO read region 55 rows (207.90 um) and 728 um wide, which keeps 71 um of
  band below it.

.. list-table::
   :header-rows: 1

   * - Development run of the top, global route
     - Displacement
     - HPWL
     - ``core_clk`` at global route
     - ``out_clk`` at global route
   * - counter and pins
     - 176,296 um
     - +9%
     - -0.928 ns
     - not read
   * - and the wider strip, every cell free
     - 57,920 um
     - +2%
     - +1.038 ns
     - not read
   * - and only changed cells move
     - 48,773 um
     - +1%
     - +1.184 ns
     - +1.431 ns

The second row is read after the first round of repair, since that run
went on into the second round that was not kept. The last of these routed
with no violation and read +0.975 ns on
``core_clk`` (``u_framer.header[7]``) and +1.562 ns on ``out_clk``
extracted before the ECO, and hold +0.043 ns. Its ECO added 85 cells and
then stopped on a variable that the shared procedure had taken with it::

  Error: eco_route.tcl, 45 can't read "block": no such variable

Fix: commit ``2f718a0``. The same layout then went through the ECO and the
final stage: the 85 new cells were legalized within 39 um, their 170 nets
routed again to no violation in 592 s, and the flow read +0.974 ns of setup
and +0.060 ns of hold after it.

Nets across the spine's mouth
-----------------------------

CI on commit ``8048fd4`` failed in the top's floorplan check, on the
placement with the partition's early views::

  FAIL  180 nets across the spine's mouth, at most 151, such as _04688_ _04790_ _04838_ _04841_ _04843_

The development run's own placement read the same, and the first
development run, without the wider strip, 184. Release 1.1's had read 146.
Each of the new crossings ran from a register-port register in the spine
(``u_reg_port.hold_wdata_q``, ``hold_addr_q``) to an ``inv_1`` in the band,
whose output fed both the port's own hold multiplexer in the spine and the
core side's capture in the band, so both of its nets crossed. The changed
CSR gave synthesis another mapping, which shared one inverter between the
two sides where release 1.1's netlist had one each. Nets with
``hold_wdata_q`` in their fan-in across the spine's edge rose from 33 to 63,
with ``hold_addr_q`` from 17 to 31.

Fix (commit ``85c32d2``): a plain cell whose every input comes from the
spine's cells or north pins and which feeds at least one of them joins the
spine. Its nets then cross less or as often as from the band. The spine's
fence took 545 cells at the floorplan, 47 more, and the top placed with 133
nets across the mouth, on the early views in CI and on the final ones
alike. Global route of that placement read ``core_clk`` +0.492 ns
(``u_framer.state_q[1]``) and ``out_clk`` +1.368 ns.

A clean attempt of ``8048fd4`` was stopped by hand in the partition's
sign-off once CI had shown the miss, and one of ``85c32d2`` two minutes in,
once the development run had met the ECO's error.

The release run, commit 2f718a0
-------------------------------

The clean ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit
``2f718a0`` took 1 h 33 min (5,596 s) and ended with "Every sign-off step
passed". The partition built to the same
final layout as release-3's and gave SIGNOFF PASS with 29 checks; its
``signoff run --release`` passed 30. The top repeated the last development
run's stages to the picosecond:

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - ``core_clk`` setup
     - ``out_clk`` setup
     - hold
   * - after the tree (``4_cts``)
     - +0.059 ns
     - +1.566 ns
     - +0.071 ns
   * - global route, before repair
     - -0.569 ns
     - +1.411 ns
     - +0.080 ns
   * - global route, as make correlation reads it
     - +0.492 ns
     - +1.368 ns
     - +0.080 ns
   * - routed, the flow's extraction before the ECO
     - +0.718 ns
     - +1.542 ns
     - +0.061 ns
   * - sign-off, extracted
     - +0.718 ns
     - +1.540 ns
     - +0.050 ns

Repair at global route added 796 cells and resized 44, and legalization
moved them alone (1% of HPWL). The ECO added 6 hold buffers, changed 12
nets and routed them to no violation in 250 s.

The make's sign-off of the top gave SIGNOFF PASS with 30 checks (DRC and
LVS clean, DRC with the kit's extra decks in 3,204 s) and wrote the record
in runs/signoff.csv. The top's ``signoff run
--release``, started beside it as in release-3, failed one check,
``record``, against the figures that release-3 had recorded::

  fail setup_slack_ns: 0.71779, recorded as 0.1551 (within 0.194)
  fail wire_length_um: 1.5905e+06, recorded as 1.6856e+06 (within 3.37e+04)

Both are this release's gains, +0.56 ns of setup and 5.6% less wire. Run
again once the make had written this run's record, it gave SIGNOFF PASS
with 31 checks, ``record`` among them, in 13 minutes.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release-3 (``262301d``)
     - This run (``2f718a0``)
   * - ``core_clk`` setup, sign-off
     - +0.155 ns (the CSR's event counter)
     - +0.718 ns (``u_framer.state_q[0]`` to ``state_q[1]``)
   * - ``out_clk`` setup, sign-off
     - +1.360 ns
     - +1.540 ns (``evt_ready`` to ``evt_data[17]``)
   * - ``reg_clk`` setup, sign-off
     - +21.75 ns
     - +21.82 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.050 ns
   * - wire length
     - 1,685,630 um
     - 1,590,468 um
   * - nets across the mouth, placement and routed
     - 146 and 161
     - 133 and 150
   * - static IR drop, worst rail
     - 0.163% (VDD, north spine)
     - 0.062% (VDD, north spine; VSS, edge channels)
   * - power, typical corner
     - 125.9 mW
     - 125.4 mW
   * - flat timing: setup, hold, ``core_clk`` skew
     - +0.155, +0.041, 0.517 ns
     - +0.712, +0.041, 0.522 ns

The project's own checks on the final layouts, which the make runs after
sign-off, all passed: scan shift through all 20 chains of the top and the 4 of
the partition, the four-state simulations, the event counter's proof, flat
timing (``core_clk`` insertion up to 2.319 ns over 15,389 sinks, skew 0.522
ns), the floorplan checks of both levels, TopMetal2 spacing, IR by region
and the withdrawn macro. On the same layouts ``make handoff`` passed all 67
of its checks in 453 s (12 SDCs, worst port-slack difference 0.004 ps),
``make check-pin-order`` matched both levels' committed orders, and the
placement check of the top read 133 nets across the mouth. The five worst
paths of ``core_clk`` and ``out_clk`` are in
runs/excerpts/shilka_evb-core_clk-2f718a0.txt and
runs/excerpts/shilka_evb-out_clk-2f718a0.txt, the worst of each group in
runs/excerpts/shilka_evb-paths-2f718a0.txt.

Correlation
-----------

``make correlation`` on the release run's layouts printed::

  level      check clock    paths    mean   worst  worst path (flow/sign-off)   apart  limit
  evb_group  setup core_clk   100  +0.028  +0.304             0.093/0.146  -0.053  0.100
  evb_group  hold  core_clk   100  +0.010  +0.065             0.079/0.043  +0.037  0.100
  shilka_evb setup core_clk   100  -0.151  -0.328             0.492/0.718  -0.226  0.100
  shilka_evb setup out_clk    100  -0.061  +0.405             1.368/1.540  -0.172  0.100
  shilka_evb setup reg_clk    100  -0.007  -0.182             8.416/8.422  -0.006  0.500
  shilka_evb hold  core_clk   100  +0.028  +0.048             0.080/0.050  +0.030  0.100
  shilka_evb hold  out_clk    100  +0.003  +0.015             0.150/0.149  +0.001  0.100
  shilka_evb hold  reg_clk    100  +0.004  +0.031             0.148/0.152  -0.004  0.500
  FAIL core_clk of shilka_evb: worst setup path -0.226 ns from sign-off's, limit 0.100 ns
  FAIL out_clk of shilka_evb: worst setup path -0.172 ns from sign-off's, limit 0.100 ns

With legalization no longer pushing cells after repair, the flow's
global-route estimate of the top now reads low, by 0.151 ns on average over
``core_clk``'s 100 worst endpoints (median 0.198 ns) and by 0.061 ns over
``out_clk``'s. In release-3 the same table read +0.002 and +0.192 ns on
average. The layer table is not the cause: fitted again to this run's
extraction at the committed settings (``make rc-lengths rc-fit`` into a
scratch folder), the top's slow-corner capacitance comes out within 3% of
the committed table on Metal2 to Metal4 and 8% higher on Metal5, which
would make the estimate slower still. The difference lies in the paths:

- the worst paths are not the same ones. The flow's worst ``core_clk`` path
  runs from ``u_merge.gen_part[0].fill_q[0]`` through a ``nand3_1`` that
  drives 88 fF at 1.20 ns of slew (1.06 ns of delay) to
  ``u_framer.state_q[1]``, and sign-off's from ``u_framer.state_q[0]``, on
  which the two agree within 0.03 ns;
- the flow reads the capture clock later (``core_clk`` 11.619 ns against
  11.498 ns at the endpoint's clock pin, ``out_clk`` 9.092 against 8.990
  ns), so its clock estimate runs about 10% over the extracted tree; the
  refit gives clock nets 1.15 times their extracted capacitance at the
  median, where the signal nets get 1.09.

So the limit is the estimate of single-drive gates over long nets in the
band and of the clock wires, not the mean of the table. The next step is a
tighter slew target for repair at global route, which release-3 tried with
every cell free and lost again in legalization (-0.561 ns); with only the
changed cells moving it has not been tried. The attempts at this limit so
far: the fitted table (release 1.0's layouts, -0.083 ns; a development run
of ``68a819d``, -0.182 ns), the output stage in the spine (+0.281 ns), the
slew target with every cell free (stopped at global route), release-3
(-0.113 ns), and this release's legalization of changed cells only (-0.226
ns and -0.172 ns).
