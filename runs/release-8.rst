Release 1.4, first release run: the top's clock power goal missed
=================================================================

One ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit ``c2e26ab``, from
a clean checkout with an empty build folder, at the pinned thread counts
(partition 4 and 8, top 6 and 10), then ``make -j3 correlation`` on its
layouts. The top's sign-off failed one goal, so ``signoff run --release``,
the hand-off and the pictures were not run on this build. The trials on its
placement that led to commit ``b361608``, the release commit, follow the
results. The release run of ``b361608`` is record release-9.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``::

  make -j2 signoff SIGNOFF_RECORD=--record
  make -j3 correlation

Results
-------

The make ran from 08:54 to 11:12 (8,266 s, 2 h 18 min) and ended with one
line in its misses, ``signoff run signoff/shilka_evb.toml``:

- ``SIGNOFF PASS evb_group: 29 passed`` (not applicable: frozen, rebuilt,
  levels, faults, record), every goal met: ``clock_power_mw`` 4.759 (at most
  5.0), ``power_mw`` 20.910 (at most 21.5), clock insertion 1.709 ns and
  skew 0.294 ns (at most 3.2 and 0.35), walk latency and both rates as the
  model;
- ``SIGNOFF FAIL shilka_evb (not signed off): 29 passed; failed: goals``,
  with ``fail clock_power_mw: 4.9395 (at most 4.9)``; ``power_mw`` 101.10
  (at most 104.0) and the die area passed. The DRC check alone took 5,267 s.

Every own check on the final layouts passed: floorplan and scan of both
levels (partition utilization 54.2% with buffers and ties aside, plain
channels 14.70 to 29.76 um), scan shift through all 20 chains, the
withdrawn macro in none of 4 netlists, the memory map, the pin order of both
levels as released, TopMetal2 spacing, flat timing, and the clock power
script on both levels.

Slack by clock (sign-off of each level, and ``scripts/clock_slacks.py
--flat`` on ``make flat-timing``), in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Setup, slow
     - Hold, fast
     - Flat setup
     - Flat hold
   * - ``core_clk``
     - partition
     - +0.454 (release 1.3: +0.554)
     - +0.072 (+0.062)
     - +0.454
     - +0.069
   * - recovery
     - partition
     - +1.611 (+1.343)
     - 
     - +4.130
     - 
   * - ``core_clk``
     - top
     - +0.716 (+0.631)
     - +0.069 (+0.070)
     - 
     - 
   * - ``out_clk``
     - top
     - +2.021 (+2.085)
     - +0.133 (+0.129)
     - +2.021
     - +0.133
   * - ``reg_clk``
     - top
     - +21.784 (+21.897)
     - +0.162 (+0.159)
     - +21.784
     - +0.162

The top's ``reg_clk`` setup lies 0.113 ns below release 1.3's, against the
release's limit of 0.1 ns. Flat ``core_clk`` insertion 1.827 to 2.554 ns
over 15,409 sinks, skew 0.535 ns (release 1.3: 1.766 to 2.577, 0.625).

The top's clock network against release 1.3's (``scripts/clock_power.py``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - This run
   * - Root and trunk buffers
     - 1.234 mW, 353 cells
     - 1.233 mW, 364 cells
   * - Leaf buffers
     - 1.091 mW, 741
     - 1.099 mW, 744
   * - Skew-repair delay cells
     - 0.157 mW, 9 ``buf_16``
     - 0.335 mW, 50 ``buf_4`` and 7 ``buf_16``
   * - Clock wires, sink pins
     - 1.312 mW, 0.797 mW
     - 1.395 mW, 0.794 mW
   * - Clock network
     - 4.673 mW, 1,135 cells
     - 4.940 mW, 1,197 cells

The top also took 322 hold buffers (release 1.3: 9), 260 of them at its
clock tree stage on the merge's inputs from the partitions.

Cause
-----

The partition's clock insertion fell from 1.791 to 1.709 ns, so the latest
partition flop, the target of the top's balance, came to 2.300 ns at the
tree stage (release 1.3: 2.409). The tree builder had put three delay
buffers (``sg13g2_buf_16``) above the root of the top's register tree. The
trim that follows removes them while the latest register arrives more than
one delay step (0.12 ns) after that target, but it took the latest of every
sink of the top, the clock gates' sinks included, whose subtrees branch off
above those buffers. The latest gated sink stayed at 2.489 ns, so all three
buffers went, the registers below the root fell to about 2.1 ns, and the
balance then put 50 delay buffers back in front of their subtrees (36, 11
and 3 in three rounds below 2.100 ns). That is the 0.178 mW of extra delay
cells. With the top's registers earlier and the partitions' flops 0.08 ns
earlier than in release 1.3, the merge's registers capture 0.2 to 0.3 ns
after the partition flops that feed them, hence the hold buffers.

The ``reg_clk`` path is the register clock chain's last flop,
``core_up_reg`` (``sg13g2_sdfrbpq_1``, 100 fF, 0.639 ns of slew), through
the south waypoint buffer to ``scan_out[19]``: 1.714 ns from the clock pin,
against 1.590 ns on release 1.3's worst path of that clock
(``reg_rdata[8]``). No repair touched it, since its slack is far above every
margin.

Trials on this run's placement
------------------------------

Each trial ran the top's tree stage (``flow/shilka_evb/cts.tcl``) and, for the
last two, its diode and global-route stages on a copy of this run's
``3_place.odb``, in a scratch folder, at six threads, with the partition's
views of this run. Nothing else was placed again.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage
     - Global route, setup
   * - This run
     - 3 root buffers removed, 50 added; own flops 2.101 to 2.489 ns;
       domain with the partitions' flops skew 0.389 ns; 260 hold buffers
     - ``core_clk`` +0.319, ``out_clk`` +1.797, ``reg_clk`` +21.819
   * - Trim by the registers below the root
     - 2 removed, 2 added, but own flops 1.972 to 2.487 ns: legalization
       then moved the last delay buffer 646 um from the south channel
       towards the root, and the registers arrived 0.19 ns earlier than the
       trim and the balance had read; skew 0.515 ns
     - not run
   * - The same, legalized after each removal
     - 1 removed, 4 added; own flops 2.192 to 2.487 ns; domain skew
       0.360 ns; 151 hold buffers
     - at the 0.2 ns margin: ``core_clk`` +0.131 on the walk sequencer's
       ``next_event[3]`` to ``wait_count_q[0]``, after repair had left it at
       +0.201 before legalization
   * - The same, global-route margin 0.35 ns and ``reg_clk`` repaired to
       release 1.3's figure (uncertainty 23.35 ns while repair runs)
     - as above
     - ``core_clk`` +0.377, ``out_clk`` +1.783, ``reg_clk`` +22.054
       (``scan_out[19]``); 7 hold buffers

The last trial is commit ``b361608``. On this run's layouts sign-off read
the top's worst ``core_clk`` path 0.397 ns above global route (the
correlation below), so repair to 0.2 ns would have left that path
near release 1.3's +0.631 ns less 0.1 ns; at 0.35 ns it has about 0.25 ns
more. The partition's flow did not change, so the release run rebuilds this
run's partition.

Correlation on this run's layouts
---------------------------------

``make -j3 correlation``: the partition's ``core_clk`` lies +0.101 ns from
sign-off's (the flow 0.555, sign-off 0.454, the flow's side optimistic); the
top's ``core_clk`` -0.397, ``out_clk`` -0.224 and ``reg_clk`` +0.029 ns;
every clock's hold within 0.02 ns. Record rc-calibration-2 gives the three
fits that were tried on these trees.
