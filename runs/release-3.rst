Release 1.1: the output stage in the spine, and the release run
===============================================================

Each clean attempt cloned the commit named into an empty folder, with
``build/`` a link to an empty folder of its own, and ran the release
command at the pinned thread counts (partition 4 and 8, top 6 and 10)::

  make -j2 signoff SIGNOFF_RECORD=--record

Development runs took the partition's final layout from the development
run of commit ``68a819d`` (runs/release-2.rst), which is byte for byte the
one that the clean attempts below built, and rebuilt the top from the
stage that the change touched.

The output stage's ready logic in the band
------------------------------------------

The five worst ``out_clk`` paths of the development run of ``68a819d`` ran
from the ``evt_ready`` pin on the north edge down the spine to a
``nor2b_2`` in the band and back up to the output register, about 1 mm of
wire (runs/excerpts/shilka_evb-out_clk-dev-68a819d.txt). Read from that
layout, the output register (``evt_data[*]``, ``evt_valid``,
``evt_last``) and the skid entry sat in the north spine's fence, but the
open-event flag ``u_out_stage.open_q`` and the owed filler
``u_out_stage.cut_q`` sat in the band. The spine's register list named the
first as ``u_out_stage.open_q``, which matches no register, since synthesis
appends the cell type (``open_q$_DFFE_PN0P_``), and did not name the
second. The ``evt_ready`` logic that loads them and the output register
feeds both sides of the fence, so it stayed in the band as well.

Fix (commit ``afe3b42``): the list names both registers with the suffix
wildcard, and a pattern that matches no register stops the floorplan. On a
copy of the placed top with the old pattern the check stops as it must::

  [FLOW ERROR] north spine: no out_clk register matches u_out_stage.open_q

The spine's fence then holds 160 registers and 451 cells after the
floorplan (158 and 434 before). A development run of the top from the
floorplan read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Development run of ``68a819d``
     - Development run of ``afe3b42``
   * - nets across the mouth at placement
     - 151 (bound 151)
     - 146
   * - ``out_clk`` setup, global route
     - +0.257 ns
     - +1.396 ns
   * - ``core_clk`` setup, global route
     - +0.204 ns
     - +0.535 ns
   * - ``out_clk`` setup, routed and extracted before the ECO
     - +0.054 ns
     - +1.468 ns
   * - ``core_clk`` setup, routed and extracted before the ECO
     - -0.135 ns
     - +0.254 ns

The ECO then added 17 hold buffers, changed 34 nets and routed them to no
violation in 333 s.

Attempt 1, commit afe3b42
-------------------------

The partition built to the same final layout as the development runs and
gave SIGNOFF PASS (29 checks; its ``signoff run --release`` passed 30).
The top built to the development run's layout, and sign-off failed one
check, ``electrical``, in every mode and corner::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)

With the register port's sinks now close together in the spine, the tree
builder had dropped the buffers of the ``reg_clk`` tree's upper levels, and
its root drove all 16 leaf buffers. Repair leaves clock nets alone, and the
flow's own report had counted the pin as one fanout violation without
stopping. Every other check of the top passed, among them timing
(``out_clk`` +1.468 ns, ``core_clk`` +0.254 ns, hold +0.055 ns), LVS, IR,
antennas and routing. Its ``signoff run --release`` was started before the
make's record had been written, so it compared the wire length with release
1.0's record and failed ``record`` too. In the runs below the partition's
``--release`` starts once the make has written the partition's record, and
the top's compares with attempt 1's record (see attempt 4).

Fix (commit ``d935455``): after the tree is built, a clock net with more
loads than the kit's fanout limit of 8 has them split by position behind
new buffers at their centres, until none is over. On this top it split the
one net, 16 loads over 2 buffers.

Attempt 2, commit d935455
-------------------------

The partition built as before. The top reached detailed routing and stopped
in its antenna rounds::

  [INFO GRT-0012] Found 19 antenna violations.
  [ERROR DPL-0036] Detailed placement failed.
  [FLOW] antenna repair, round 1: placement failed on new diodes, 1 of them go to their gates
  ...
  [FLOW ERROR] antenna repair failed placement four times

The recovery that commit ``cf3b500`` added ran the repair again after each
failed placement. On detailed wires the new diodes stay unconnected until
the router runs again, so each second repair saw the same 19 violations,
added as many diodes again, and stopped on one more that found no site.

Fix (commit ``ce708c7``): on detailed wires, after the router and in the
ECO, a failed placement ends the round once its diodes are placed, and the
router's next pass connects them. At global route, where the repair routes
its own diodes, the recovery is as before.

Attempt 3, commit ce708c7
-------------------------

The same top, the same 19 violations and the same failed placement. The
round now ended after one recovery, and the next step, which moves diodes
out of exclusive regions to their gates, stopped on the second of two::

  [FLOW] 2 antenna diodes moved out of exclusive regions to their gates
  [ERROR ODB-0359] Attempt to change the origin of FIRM instance ANTENNA_33

The diode was FIRM, as the repair leaves the diodes it seats, and no step
may move a FIRM instance as it stands.

Attempt 4, commit 15133f5 (stopped)
-----------------------------------

The first fix released every FIRM diode to PLACED in the recovery. On the
routed top that freed all 1,005 diodes, routed ones included::

  [FLOW] antenna repair, round 1: placement failed on new diodes, 13 of them go to their gates, 1005 released from FIRM

and 13 diodes went to their gates where attempt 3 had moved one: the 12
others had been seated, and routed, before, and moved without their wires.
The attempt was stopped there. Fix (commit ``65cc641``): the recovery is as in attempt
3, and the step that moves a stray diode releases that diode alone, whose
wires it destroys and routes again. No attempt so far needed a recovery at
global route or in the partition, so neither changes.

Commit ``15133f5`` also records the figures of attempt 1's sign-off
(written by its ``--record``) in runs/signoff.csv. The release run's
``--release`` of the top runs beside the make's own sign-off of the top, so
its ``record`` check reads either that record or the one that the make
writes.

A tighter slew limit at global route (not kept)
-----------------------------------------------

The top's worst ``core_clk`` path of the development run of ``afe3b42``
(``next_event[9]`` to ``u_merge.count_event[7]``) read +0.688 ns at global
route and +0.254 ns extracted. Nearly all of the 0.43 ns lay on weak gates
over long nets: an ``o21ai_1`` on 67 fF at global route and 84 fF
extracted (+0.19 ns), an ``inv_1`` on 93 and 116 fF (+0.10 ns). A copy of
the top from its tree (commit ``d935455``) was repaired at global route to a
design slew limit of 1.5 ns, 0.9 ns with the 40% margin, in place of the
kit's 2.5 ns. Repair then inserted 920 buffers (722 before) and resized 143
cells (25). Setup repair found no path under its 0.2 ns margin, yet the
stage ended at ``core_clk`` -0.561 ns on ``u_csr.event_count_q[28]``
(+0.042 ns on the same tree without the limit), so the path lost at least
0.76 ns in the legalization and incremental route after repair. That path
is the CSR's event counter: a ripple chain of about 30 ``nand2_2`` and
``nor2b_2`` stages after a register that drives 158 to 175 fF. The run
was stopped at global route and the limit not kept.

Attempt 5, commit 65cc641, and the release run on commit 262301d
----------------------------------------------------------------

The clean ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit
``65cc641`` built the partition to the same final layout as before and
signed it off: SIGNOFF PASS, 29 checks, and its ``signoff run --release``
passed 30. The top's detailed routing recovered from the failed placement
in its antenna round, moved three diodes out of exclusive regions to their
gates and ended with no violation. The ECO then stopped in its placement
check, 45 minutes into the run::

  [WARNING DPL-0005] Overlap check failed (1).
   u_csr.event_written_q$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps core_up_q$_DFF_PN0__8104 (sg13g2_tiehi)
  [ERROR DPL-0033] detailed placement checks failed.

Setup repair had sized that register up, and in the routed database every
cell is FIRM: the ECO held the unchanged cells and legalized the new and
resized ones, but a FIRM cell does not move, so the larger register stayed
over its neighbour. Fix (commit ``262301d``): a resized cell is released to
PLACED before the legalization. The commit changes the ECO stage alone.

In the same checkout and build folder, moved to commit ``262301d``, ``make
final-shilka_evb`` ran the ECO and final stages of the top from the routed
layout of the clean run, then ``signoff run signoff/shilka_evb.toml
--record``, the project's own checks on the final layouts (the list that
``make signoff`` runs), ``signoff run --release`` of the top beside it, ``make
handoff``, ``make correlation`` and ``make pictures``. This is not one clean
``make signoff`` of the release commit: the partition's sign-off and the
top's stages up to the routed layout come from the run of ``65cc641``, whose
flow for those stages ``262301d`` does not change.

The top through the flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` setup
     - ``out_clk`` setup
     - hold
   * - global route, as make correlation reads it
     - +0.042 ns
     - +1.413 ns
     - +0.072 ns
   * - routed, extracted before the ECO
     - -0.201 ns
     - +1.358 ns
     - +0.054 ns
   * - after the ECO, extracted
     - +0.155 ns
     - +1.358 ns
     - +0.068 ns

The ECO added 33 hold buffers, sized up one register
(``u_csr.event_written_q``), changed 74 nets and routed them to no
violation and no antenna in 301 s. The register port's clock root was split
into two buffers of 8 loads each.

Correlation
-----------

``make correlation`` on the release run's layouts, with sign-off's
parasitics of both levels from the runs above, printed::

  level      check clock    paths    mean   worst  worst path (flow/sign-off)   apart  limit
  evb_group  setup core_clk   100  +0.028  +0.304             0.093/0.146  -0.053  0.100
  evb_group  hold  core_clk   100  +0.010  +0.065             0.079/0.043  +0.037  0.100
  shilka_evb setup core_clk   100  +0.002  +0.719             0.042/0.155  -0.113  0.100
  shilka_evb setup out_clk    100  +0.192  +0.469             1.413/1.360  +0.053  0.100
  shilka_evb setup reg_clk    100  +0.014  +0.316             7.848/7.532  +0.316  0.500
  shilka_evb hold  core_clk   100  +0.017  +0.042             0.072/0.054  +0.017  0.100
  shilka_evb hold  out_clk    100  +0.002  +0.028             0.151/0.148  +0.003  0.100
  shilka_evb hold  reg_clk    100  +0.007  +0.044             0.153/0.117  +0.036  0.500
  FAIL core_clk of shilka_evb: worst setup path -0.113 ns from sign-off's, limit 0.100 ns

Every clock meets the limit but the top's ``core_clk``, which misses it by
13 ps, on the flow's pessimistic side. Its worst path both times is the
CSR's event counter (``u_csr.event_written_q`` to
``u_csr.event_count_q[28]``, runs/excerpts/shilka_evb-core_clk-release-1.1.txt):
a ripple chain of about 30 two-input stages with a data path of 8.59 ns.
The ECO stands between the two figures. The routed layout read -0.201 ns
there before it, 0.243 ns under the global-route estimate, and the ECO's
upsized register and one pin swap raised it to +0.155 ns. The same path
was the worst at global route of attempts 2 to 4, which built the same
tree, while
``u_merge.count_event[7]`` was the worst of attempt 1's (+0.535 ns at
global route, +0.254 ns extracted): the top's worst ``core_clk`` path
changes from build to build among such long chains over the band, and each
of them has a single net or two where a weak driver meets a long wire.

The attempts at the limit on the top's ``core_clk``, each with its
figure:

- the fitted layer table (runs/rc-calibration-1.rst): -0.083 ns on the
  release 1.0 layouts, within the limit; -0.182 ns on the development run
  of ``68a819d``, with the ECO between (runs/release-2.rst);
- attempt 1's layout, the output stage in the spine: +0.281 ns, with no
  setup repair in the ECO between (development run of ``afe3b42``);
- a design slew limit of 1.5 ns at global route, against weak drivers on
  long nets: worse at global route already (-0.561 ns), stopped there;
- the release run: -0.113 ns, with the ECO between.

A fit of the same form to the extraction of the development run of
``afe3b42`` (``make rc-lengths rc-fit``) moves the top's layer capacitances
by 3 to 12% only, while single nets on these paths read up to 25% over the
estimate: what limits the figure is the spread from net to net (the fitted
capacitance of the top's signal nets lies between 0.91 and 2.20 times the
extracted one at the 10% and 90% points), not the table's mean, together
with the ECO's repair between the two figures. It stays a listed miss.

Sign-off and the release bars
-----------------------------

``signoff run --release`` passed at both levels: ``evb_group`` 30 checks,
``shilka_evb`` 31 (DRC 0 violations, LVS clean, ``levels``, ``goals`` and
``record`` among them; ``record`` compared with attempt 1's record, within
2% on all 22 figures). The make's own sign-off of the partition gave
SIGNOFF PASS with 29 checks. The top's figures from its ``--release`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``core_clk`` setup, slow
     - +0.306 ns
     - +0.155 ns (the CSR's event counter)
   * - ``out_clk`` setup, slow
     - +0.0001 ns
     - +1.360 ns (``evt_ready`` to ``evt_data[20]``)
   * - ``reg_clk`` setup, slow
     - +21.9 ns
     - +21.75 ns
   * - hold, fast
     - +0.056 ns
     - +0.054 ns
   * - static IR drop, worst rail
     - 0.179%
     - 0.163%
   * - wire length
     - 1,597,100 um
     - 1,685,600 um
   * - cell area
     - 454,638 um2
     - 462,861 um2
   * - power, typical, sustained workload
     - 126.8 mW
     - 125.9 mW
   * - coverage, lines and branches
     - 99.50% and 99.44%
     - 99.50% and 99.45%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The five worst ``out_clk`` paths (excerpts/shilka_evb-out_clk-release-1.1.txt)
run from ``evt_ready`` into the output register with data paths of 2.21 to
2.29 ns, and one from the word stage to a read-pointer copy with 1.41 ns to
spare; the worst ``core_clk`` paths are in
excerpts/shilka_evb-core_clk-release-1.1.txt and the worst of each group in
excerpts/shilka_evb-release-1.1-paths.txt.

Own checks, hand-off and pin order
----------------------------------

The project's own checks on the final layouts, run one by one as ``make
signoff`` runs them, passed: scan shift through the partition's 4 chains
and the top's 20, the partitions' among them (the top's ``out_clk`` chain
now 170 flops, with the read pointer's 36 copies), four-state simulation, the floorplan and utilization (53.1%),
TopMetal2 spacing, flat timing across both levels (setup +0.155 ns,
hold +0.041 ns at the fast corner in both modes, ``core_clk`` skew 0.517
ns over 15,388 sinks), IR drop by region (VDD 0.163% in the north spine,
VSS 0.072% in the band) and the withdrawn macro in no final netlist. The
checks that read the top's sign-off folder read the ``--release`` run's.

``make handoff`` wrote and read back the views of both levels in 484 s: all
65 read-back checks passed, among them the 12 stand-alone SDCs, whose port
slacks equal the project's constraints' within 0.004 ps over 719 to 6,720
paths per level, mode and corner. Its first run stopped on
``set_dont_use``, which sta alone lacks and the top's repair targets had
added to the constraint reading; commit ``eb0a35f`` skips them there, and
changes nothing in OpenROAD. Its last step, ``check-pin-order``, failed::

  FAIL  shilka_evb pin order differs from doc/pins/shilka_evb.txt

The partition's pins are as released. At the top, 117 north-edge pins
(``evt_*`` and ``reg_*``) and 23 south-edge pins (scan, ``out_rst_n``,
``reg_rst_n``, ``spill_gate``) stand in another order than release 1.0's,
since the flow places the top's pins by the placement, and the output stage
moved. doc/pins/shilka_evb.txt is rewritten from release 1.1's layout, and
the miss stays listed.

What was not run
----------------

No clean ``make signoff`` of commit ``262301d``. The top's own sign-off
with ``--record`` (as ``make signoff`` runs it) gave SIGNOFF PASS with 30
checks, its DRC alone 4,013 s beside the other runs, and wrote the top's
figures into runs/signoff.csv; CI from a clean clone with an empty HOME
passed on commit ``eb0a35f`` in 14 min 12 s. The pictures under runs/ come
from the release run's layouts (``make pictures``).
