Wire parasitics fitted again on release 1.4's trees
===================================================

The flow's layer table and its clock and signal wire values were fitted on
release 1.0's layouts, and release 1.3's smaller clock buffers were never
fitted. We fitted them again on a routed build of release 1.4 and measured
the flow-to-sign-off correlation of both levels with each table, in-sample on
the same layouts, as record rc-calibration-1 did.

Every figure here comes from the development build of commit ``0030a05``
(``make -j2 signoff`` from an empty build folder): both levels' ``5_1_grt.odb``
and ``6_final.odb``, the partition's views and sign-off's extraction. Nothing
was placed or routed again. The commands were::

  make -j3 correlation LEVEL_DIR=build/levels14 CORRELATION_OUT=build/corr14-before
  make rc-lengths rc-fit LEVEL_DIR=build/levels14 RC_OUT=build/rc14 RC_FIT_OPTIONS="--out build/rc14/layer_rc.tcl"
  python3 scripts/rc_fit.py --levels build/levels14 --lengths build/rc14 --dense --out build/rc14/layer_rc_a2.tcl
  python3 scripts/rc_fit.py --levels build/levels14 --lengths build/rc14 --dense shilka_evb --quantile 0.35 \
    --out build/rc14/layer_rc_a3.tcl

and ``make -j3 correlation`` again with each table in place of
``flow/common/layer_rc.tcl``.

What the fit gives
------------------

Fitted over extracted, slow corner, nets of 20 um or more:

.. list-table::
   :header-rows: 1

   * - Level
     - Signal nets, C (10%, 90%)
     - Clock nets, C (10%, 90%)
     - Clock nets, R (10%, 90%)
   * - ``evb_group``
     - 9,787, 1.030 (0.82, 1.84)
     - 332, 1.051 (0.88, 1.31)
     - 1.041 (0.95, 1.17)
   * - ``shilka_evb``
     - 9,078, 1.088 (0.92, 2.38)
     - 370, 1.119 (0.96, 1.46)
     - 1.080 (0.97, 1.24)

The layer values move by 1 to 6% against the table in use. The clock nets
of the smaller trees read 5% (partition) and 12% (top) above their
extraction on the fitted table, close to what release 1.0's trees gave, so
the weaker buffers did not change how the estimate reads the clock wires.

Attempts
--------

Each clock's worst setup path at global route minus sign-off's, in ns, on the
endpoints that both time, with the mean over the 100 worst in parentheses.
The limit is 0.1 ns, or 0.5 ns for ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Table
     - partition ``core_clk``
     - top ``core_clk``
     - top ``out_clk``
     - top ``reg_clk``
   * - in use (fitted on release 1.0)
     - -0.058 (-0.189)
     - -0.397 (-0.160)
     - -0.224 (-0.204)
     - +0.029 (-0.009)
   * - 1: fitted again as before, top to its 65% point
     - -0.133 (-0.244)
     - -0.391 (-0.140)
     - -0.230 (-0.197)
     - +0.036 (-0.001)
   * - 2: fitted again, no level raised
     - -0.133 (-0.244)
     - -0.216 (+0.005)
     - -0.082 (-0.130)
     - +0.061 (+0.017)
   * - 3: fitted again, top lowered to its 35% point
     - -0.133 (-0.244)
     - +0.008 (+0.190)
     - -0.023 (-0.044)
     - +0.094 (+0.041)

Hold correlates within 0.02 ns with every table. On the 100 worst hold
endpoints global route reads at most 0.058 ns (partition) and 0.046 ns (top)
more optimistic than sign-off, inside the hold margins of 0.08 and 0.07 ns,
so the margins stay.

Decision
--------

No table meets the target on every clock without a cost. Refitting makes the
partition read more pessimistically (-0.133 against -0.058), since its worst
path runs through short nets whose pin stubs the estimate overcounts and the
fit leaves out. At the top, the worst path lies 0.4 ns apart because the flow
reads the same cells 4 to 5% slower along the whole path, not because of one
net. Attempt 3 matches the top's worst paths, but only by lowering the top's
capacitance until its 100 worst core_clk endpoints read 0.19 ns optimistic on
average. Repair at global route would then stop short on those paths, and the
release holds the top's core_clk setup within 0.1 ns of release 1.3's
+0.631 ns, which this build met at +0.716 ns through the flow's pessimism.
Attempt 2 is unbiased on the mean but still misses core_clk by 0.216 ns.

The table in use stays. The correlation target stays a listed miss, with
the figures of the release run in the record of that run.
