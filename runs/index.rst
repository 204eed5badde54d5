Runs
====

Every run that decided something, newest last. WNS, TNS and hold are
slow-corner setup and fast-corner hold in ns, with placement parasitics and
ideal clocks until the clock tree is built. Overflow and DRC counts come with
routing. Area is the die.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - placement-1
     - evb_group, PAGES 128
     - detailed placement
     - +0.473
     - 0
     - -0.543
     - not routed
     - not routed
     - 1,097,630
   * - placement-2
     - shilka_evb, on the PAGES 128 abstract
     - detailed placement
     - -0.009
     - -0.009
     - +0.133
     - not routed
     - not routed
     - 5,077,083
   * - pages-choice
     - evb_group at 64, 128, 256
     - synthesis
     -
     -
     -
     -
     -
     -
   * - placement-3
     - evb_group, PAGES 64
     - detailed placement
     - +0.526
     - 0
     - -0.592
     - not routed
     - not routed
     - 997,677
   * - placement-3
     - shilka_evb, PAGES 64
     - detailed placement
     - -0.011
     - -0.018
     - +0.124
     - not routed
     - not routed
     - 4,779,536
   * - placement-3
     - shilka_evb, band 294 um
     - detailed placement
     - +0.168
     - 0
     - +0.159
     - not routed
     - not routed
     - 4,971,066
   * - clock-tree-1
     - evb_group, PAGES 64
     - clock tree, repaired
     - +0.195
     - 0
     - +0.059
     - not routed
     - not routed
     - 997,677
   * - global-route-1
     - evb_group, PAGES 64
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 1,609
     - not routed
     - 997,677
   * - global-route-2
     - evb_group, PAGES 64, corridor and channel fence
     - global route, failed
     - +0.002
     - 0
     - +0.045
     - 4,249
     - not routed
     - 1,016,322
   * - clock-tree-2
     - shilka_evb, trunk and balance with the partitions
     - clock tree, repaired
     - +0.057
     - 0
     - +0.070
     - not routed
     - not routed
     - 4,971,066
   * - global-route-3
     - shilka_evb, on clock-tree-2
     - global route, failed
     - -0.139 (probe)
     - -0.441 (probe)
     - -0.002 (probe)
     - 1,424 (probe)
     - not routed
     - 4,971,066
   * - topmetal2-spacing-1
     - shilka_evb
     - floorplan grid
     -
     -
     -
     -
     - 0 TM2.bR pairs
     - 4,971,066
   * - route-1
     - evb_group, bank 1 on the south edge
     - sign-off, FAIL (structure, port buffers)
     - +0.233
     - 0
     - +0.049
     - 0
     - 0
     - 988,220
   * - route-2
     - evb_group, port buffers
     - sign-off, PASS
     - +0.369
     - 0
     - +0.046
     - 0
     - 0
     - 988,220
   * - route-3
     - shilka_evb, spine 89.76 um, edge channels 29.76 um
     - global route, repaired
     - +0.020
     - 0
     - +0.070
     - 0
     - not routed
     - 5,157,439
   * - signoff-top-1
     - shilka_evb, detailed route and whole sign-off
     - sign-off, FAIL (crossings names, electrical, slack, gatesim, IR)
     - -0.771
     - -4.241
     - +0.045 (flat)
     - 0
     - 0 router violations
     - 5,157,439
   * - frames-1
     - top bench, per-link rate cases
     - RTL and gate-level bench
     -
     -
     -
     -
     -
     -
   * - signoff-top-1 (fourth run)
     - shilka_evb, layout of route-3, commit d4f31fb
     - sign-off, OPEN (electrical, slack, IR on the pending list)
     - -0.771
     - -4.239
     - +0.075
     - 0
     - DRC 3 of 3 clean
     - 5,157,439
   * - route-4
     - shilka_evb, ECO on the routed top
     - ECO repaired, routed again from its DEF; detailed route stopped
     - +0.088 (ECO estimate)
     - 0
     - +0.070
     - 0
     - 36 router violations, 6 nets open
     - 5,157,439
   * - one-cycle-paths
     - evb_group, final layout of route-2
     - read in sta, slow and fast
     - +0.691 (bank read)
     -
     - +0.438 (next page)
     -
     -
     - 988,220
   * - global-route-4
     - shilka_evb, placed by clock domain, word stage, rail jumpers
     - global route, repaired
     - +0.053
     - 0
     - +0.070
     - 0
     - not routed
     - 5,157,439
   * - route-5
     - shilka_evb, review fixes, tree root trimmed, first detailed route
     - final, extracted
     - -0.629
     - -10.749
     - +0.054
     - 0
     - 0 router violations
     - 5,157,439
   * - route-5
     - the same, ECO and routing from its DEF
     - detailed route stopped (DRT-0206)
     - +0.110 (ECO estimate)
     - 0
     - +0.070
     - 0
     - 16 router violations
     - 5,157,439
   * - route-5
     - the same, wires over 600 um buffered at global route
     - final, extracted; sign-off without DRC
     - -0.163
     - -1.300
     - +0.052
     - 0
     - 0 router violations, 1 antenna
     - 5,157,439
   * - signoff-top-2
     - shilka_evb, final layout of route-5, commit b66b55a
     - sign-off, OPEN (antenna on the pending list)
     - +0.006
     - 0
     - +0.029
     - 0
     - DRC 3 of 3 clean
     - 5,157,439
   * - release-1
     - shilka_evb from a clean checkout of e9c1ec2
     - global route stopped: the north spine's group packed against its ends by the legalizer
     - -0.372 (before repair)
     - -3.532
     - -0.037
     - incremental route did not end in 40 minutes
     - not routed
     - 5,157,439
   * - release-1
     - both levels from a clean checkout of fc37ebe
     - sign-off: evb_group PASS, shilka_evb FAIL on the stale antenna row only
     - +0.000
     - 0
     - +0.056
     - 0
     - DRC clean
     - 5,157,439
   * - release-1
     - evb_group, clean checkout of 457f3ff
     - sign-off, SIGNOFF PASS
     - +0.152
     - 0
     - +0.028
     - 0
     - DRC clean
     - 988,220
   * - release-1
     - shilka_evb, clean checkout of 457f3ff
     - sign-off, SIGNOFF PASS; floorplan check: four diodes in the mouth
     - +0.000284
     - 0
     - +0.056
     - 0
     - DRC clean
     - 5,157,439
   * - release-1
     - evb_group, clean checkout of e2eba9d (release 1.0)
     - sign-off, SIGNOFF PASS
     - +0.152
     - 0
     - +0.028
     - 0
     - DRC clean
     - 988,220
   * - release-1
     - shilka_evb, clean checkout of e2eba9d (release 1.0)
     - sign-off, SIGNOFF PASS; every own check passes
     - +0.000106
     - 0
     - +0.056
     - 0
     - DRC clean
     - 5,157,439
   * - rc-calibration-1
     - both levels, layouts of e2eba9d (release 1.0)
     - global-route estimate read again against sign-off's extraction; layer table fitted
     -
     -
     -
     -
     -
     -
   * - eco-1
     - shilka_evb, ECO on the routed top of release 1.0 (e2eba9d), in its own database
     - ECO routed, final, extracted; sign-off of timing, routing, antenna, placement and equiv
     - +0.121
     - 0
     - +0.066
     - none reported (incremental)
     - 0 router violations, 0 antenna
     - 5,157,439
   * - fifo-read-1
     - shilka_evb on the release 1.0 partition, eight floorplan and repair attempts
     - global route (attempt 7: repaired)
     - +0.662
     - 0
     - +0.070
     - 0 (attempts 3 and 6 of the south spine's entry: 594 and 675)
     - not routed
     - 5,157,439
   * - release-2
     - both levels, clean make signoff of commits 289884a, cf3b500 and 8aec7a1; the partition alone on f4bc4a1
     - top global route (stopped in antenna repair); the partition signed off, SIGNOFF PASS
     - +0.146 (partition)
     - 0
     - +0.042 (partition)
     - not reached at the top
     - partition DRC clean
     - 988,220 (partition)
   * - release-3
     - both levels, clean make signoff of commits afe3b42, d935455, ce708c7, 15133f5 (stopped) and 65cc641; the top's ECO, final stage and sign-off on 262301d in the build folder of 65cc641
     - both levels signed off: SIGNOFF PASS at both levels in signoff run --release (30 and 31 checks)
     - +0.146 (partition), +0.155 (top)
     - 0
     - +0.042 (partition), +0.054 (top)
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - release-4
     - both levels, clean make signoff of commit 2f718a0 (clean runs of c443749, 8048fd4 and 85c32d2 stopped by hand); development runs of the top at global route and through the ECO
     - both levels signed off: SIGNOFF PASS in the make (29 and 30 checks) and in signoff run --release (30 and 31)
     - +0.146 (partition), +0.718 (top)
     - 0
     - +0.042 (partition), +0.050 (top)
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - span-1
     - reference model and released cases, with a span limit on the window base applied in the probe only
     - model: the released partition case window checks the window base's creep, so no span limit can pass it
     -
     -
     -
     -
     -
     -
   * - eco-span-1
     - evb_group, the span limit as an ECO on release 1.1's final partition: four development runs, trial sign-offs of release 1.2 at both levels
     - ECO routed, repaired on extracted wires, final; trials: equiv on R's valid bit, the scan chains' balance, the top's frozen start and a mutant in the new logic found and fixed
     - +0.618 (partition, sign-off)
     - 0
     - +0.043 (partition, sign-off)
     - none reported (incremental)
     - 0 router violations, 0 antenna
     - 988,220 (partition)
   * - release-5
     - both levels, clean make signoff of commit 3ff5321: release 1.1 rebuilt, then the ECO of release 1.2 (a clean start of fe7ada0 stopped at once: no rule for release 1.1's final netlist, which the ECO's point search named)
     - releases 1.1 and 1.2 signed off at both levels: SIGNOFF PASS in the make (29, 30, 30 and 31 checks) and in signoff run --release of release 1.2 at both levels
     - +0.139 (partition recovery; core_clk +0.618), +0.718 (top)
     - 0
     - +0.043 (partition), +0.046 (top)
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - power-1
     - both levels, release 1.2's clock networks from its release run, the clock tree stage's estimate, and clock tree candidates built at that stage on release 1.1's placements and on release 1.3's
     - clock tree stage (release 1.3: partition and top to global route)
     - +0.755 (partition), +0.434 (top), at the clock tree stage
     - 0
     - +0.083 (partition), +0.070 (top)
     - 0 at global route, both levels
     - not routed
     - 988,220 and 5,157,439
   * - release-6
     - both levels, release 1.3: clean make signoff of 61116d7 (frozen pins failed at the partition) and of 6ae2ce1 (stopped at release 1.2's view check), the latter continued with e96a604 and f2b8325; partition signed off, the top's sign-off failed its macro check and its rebuild stopped at global route
     - partition signed off: SIGNOFF PASS of release 1.3's partition in the make (30 checks) and in signoff run --release (31); top not signed off; a development run of 9ce36f1 then passed at both levels
     - +0.554 (partition)
     - 0
     - +0.062 (partition)
     - 0 (partition)
     - clean (partition)
     - 988,220 (partition)
   * - release-7
     - both levels, release 1.3: clean make signoff of commit 224fc5f (release 1.1 rebuilt and release 1.2's ECO made as the frozen start), then signoff run --release on both levels of release 1.3, its hand-off and correlation
     - both levels signed off: SIGNOFF PASS of release 1.3's partition (30 checks) and top (31) in the make, and in signoff run --release (31 and 32)
     - +0.554 (partition), +0.631 (top), +0.554 flat
     - 0
     - +0.062 (partition), +0.070 (top), +0.062 flat
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - counts-1
     - evb_group, partition bench with the cases count_half and count_distances, and on twelve scratch RTLs
     - bench: every run passes on head's RTL, and every scratch RTL fails a new case
     -
     -
     -
     -
     -
     -
   * - admission-sweep-1
     - evb_group, partition cases span_sweep (review row S-7, a header's last byte swept across a compare) and span_short_walk (row S-4, the walk before ending at 989), on head's RTL and scratch RTLs
     - bench: both cases pass on head's RTL, and each fails on the scratch RTL with the bug that it targets
     -
     -
     -
     -
     -
     -
   * - span-top-2
     - shilka_evb, top bench run span_rejoin (the span hold up to the event that it admits) on head's RTL and two scratch RTLs, and the top's mutants
     - bench: every run passes on head's RTL, and both scratch RTLs fail span_rejoin; mutant 90 stays a survivor, with its cycle left free in the specification
     -
     -
     -
     -
     -
     -
   * - counts-2
     - evb_group, partition bench with the cases count_race_kept, count_race_lost and span_hold_full, the walk sequencer's own bench, and both benches on head's RTL
     - bench: every run of both benches passes on head's RTL, and each new test fails on the scratch RTL with the bug that it targets
     -
     -
     -
     -
     -
     -
   * - protocol-span-1
     - message model on release 1.2's span rule at 16 counts, SPAN 3, WINDOW 1 and 3, a stream configuration, and the partition case span_first on head's RTL and three scratch RTLs
     - model: no error on the rule as built; first_spill (the known limitation before the first compare) and a hold never set give counterexamples; bench passes, every scratch RTL fails span_first or span_stall
     -
     -
     -
     -
     -
     -
   * - rc-calibration-2
     - both levels, development build of commit 0030a05: the layer table and clock wire values fitted again on release 1.4's trees, three fits measured in-sample with make correlation
     - correlation: no fit meets 0.1 ns on every clock without making the top optimistic on average; the table in use stays, and the hold margins cover the measured spread
     -
     -
     -
     -
     -
     -
   * - release-8
     - both levels, release 1.4's first release run: clean make signoff of commit c2e26ab, its correlation, and trials of the top's tree stage and global route on its placement
     - top not signed off: SIGNOFF PASS evb_group (29 checks), SIGNOFF FAIL shilka_evb on clock_power_mw 4.9395 against 4.9; reg_clk 0.113 ns below release 1.3's; every own check passes
     - +0.454 (partition), +0.716 (top), +0.454 flat
     - 0
     - +0.072 (partition), +0.069 (top), +0.069 flat
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - release-9
     - both levels, release 1.4: clean make signoff of commit b361608, then signoff run --release on both levels, the pictures, its hand-off and correlation
     - both levels signed off: SIGNOFF PASS evb_group (29 checks) and shilka_evb (30) in the make, and in signoff run --release (30 and 31); every own check and the hand-off (67 checks) pass; correlation misses 0.1 ns on three clocks (listed)
     - +0.454 (partition), +0.673 (top), +0.454 flat
     - 0
     - +0.072 (partition), +0.070 (top), +0.070 flat
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - release-10
     - both levels, release 1.5's first release run: clean make signoff of commit ee1b48f, signoff run --release on the partition, and trials of the top's tree stage on its placement
     - top not signed off: SIGNOFF PASS evb_group (29 checks, and 30 with --release), SIGNOFF FAIL shilka_evb on clock_power_mw 5.0251 against 4.9; every own check passes, partition utilization 54.23% open
     - +0.454 (partition), +1.140 (top), +0.454 flat
     - 0
     - +0.072 (partition), +0.060 (top), +0.060 flat
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - release-11
     - both levels, release 1.5: clean make signoff of commit e0d588d, then signoff run --release on both levels, its hand-off, the pictures and correlation
     - SIGNOFF PASS evb_group (29 checks) and shilka_evb (30) in the make, and in signoff run --release (30 and 31); every own check and the hand-off (67 checks) pass; partition utilization 54.23% open and correlation missed on two clocks (both listed)
     - +0.454 (partition), +1.123 (top), +0.454 flat
     - 0
     - +0.072 (partition), +0.069 (top), +0.069 flat
     - 0
     - clean at both levels
     - 988,220 and 5,157,439
   * - antenna-gds-1
     - both levels: a clean rebuild of commit 67ed487 (release 1.5's layouts) to GDS with the strict antenna deck on both, then the partition's first diode stage built on it from the clock tree, with the deck and sign-off
     - release 1.5's top fails the strict deck on 24 partition inputs (656 to 325 against 200), its partition passes; with the diodes left to the legalizer the top still fails on one (csr_addr[2] of partition 0, 352), the partition passes (SIGNOFF PASS, 30 checks, utilization 54.45%)
     - +0.523 (partition, first diode build)
     - 0
     - +0.059 (partition, first diode build)
     - 0
     - clean in sign-off at both levels; 24 nets over the strict antenna deck at the top of 67ed487, 1 on the first diode build
     - 988,220 and 5,157,439
   * - release-12
     - both levels, release 1.6: clean make signoff of commit 80bfdc2, its hand-off and the pictures
     - SIGNOFF PASS evb_group (29 checks) and shilka_evb (30) in the make, evb_group 30 in signoff run --release; the hand-off passes; the make's own checks had not finished when the record was written (antenna and floorplan checks: record antenna-gds-1, on equal layouts)
     - +0.422 (partition), +1.174 (top)
     - 0
     - +0.043 (partition), +0.069 (top)
     - 0
     - clean at both levels; no net over 200 on the strict antenna deck at either
     - 988,220 and 5,157,439
