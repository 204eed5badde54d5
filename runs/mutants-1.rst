Mutant survivors
================

Both benches were run with coverage and mutants at PAGES 64
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``, out
folders ``build/so-surv-group`` and ``build/so-surv-top``). Both pass the bars:
27 of 30 and 19 of 20 in control logic at the partition, 26 of 30 and 19 of 20
at the top. Two earlier survivors (a take stuck at 0 in the source port, and
``discard_partial`` in the packer) are caught since the drops and registers
runs gained directed cases. The survivors that remain, and why no port-level
test catches them:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why it survives
   * - partition 9, top 20
     - ``test_mode`` stuck or inverted at a clock-gate test pin or the reset bypass
     - shows only with ``test_mode`` high, which functional mode holds at 0; scan is tested by the scan shift check
   * - partition 16
     - ``walk_sum_present`` never reset
     - the interface defines the summary only while ``walk_sum_valid`` is high
   * - top 3
     - ``spill_open`` never reset
     - differs only while the partitions and the sequencer are themselves in reset
   * - top 13, top 26
     - one bit of a modulo comparison
     - the comparison reads only the sign bit of the difference (13), or needs two counts in flight about 32,768 apart, which the window forbids (26); the prover did not finish within its minute
   * - partition 21
     - a header byte register bit held outside the header
     - every header shifts in fresh bytes before they are read; no port difference found
   * - partition 101
     - the fourth header byte waits one more cycle for a verdict
     - only when the previous verdict lands in exactly that cycle; a bound on the verdict wait of back-to-back header-only fragments on one link is the next test to try
   * - top 90
     - ``src_ready`` low for one cycle when a hold starts on an idle link
     - the lost cycle always falls inside the hold that follows, so the byte is taken on the same edge; the new per-link rate check (frames run) does not see it

The frames run now checks the byte count and span of every one of the 16
links under traffic that the store does not throttle; it passes with no held
cycle on any link.
