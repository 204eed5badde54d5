Clock power: baseline, estimate and candidates
==============================================

Release 1.2's clock networks measured from its release run, the estimate at
the clock tree stage correlated against them, and the clock tree candidates
built at that stage. The plan that follows from them is in "Integration
notes", section "Release 1.3: clock power recovery".

Baseline
--------

``scripts/clock_power.py`` on the sign-off runs of release 1.2's release run
(commit ``3ff5321``, runs/release-5.rst), typical corner, the workload's
activity. The full reports are runs/excerpts/evb_group-clock-power-1.2.txt
and runs/excerpts/shilka_evb-clock-power-1.2.txt::

  part                          cells        mW   share
  root and trunk buffers          281     2.116   21.8%
  leaf buffers                    611     4.560   47.0%
  skew-repair delay cells          37     0.645    6.6%
  dummy loads                      66     0.228    2.4%
  clock gates                      95     0.235    2.4%
  clock wires                             1.155   11.9%
  sink pins                               0.761    7.8%
  clock network                  1090     9.700  (sign-off's clock_power_mw 9.700)

  root and trunk buffers          327     2.420   26.2%   (top)
  leaf buffers                    742     4.236   45.9%
  clock network                  1302     9.235  (sign-off's clock_power_mw 9.235)

The tree builder's log of release 1.2's partition (release 1.1's tree) says
why every buffer is the largest::

  [INFO CTS-0050] Root buffer is sg13g2_buf_16.
  [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
  [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The goals of release 1.3 follow from these figures: 20% below each
level's clock network, 7.76 mW (0.8 x 9.700) and 7.38 mW (0.8 x 9.235), and
each level's total power lower by the same amounts, 25.894 - 1.940 =
23.95 mW for the partition (given as 23.9 mW) and 125.422 - 4 x 1.940 -
1.847 = 115.81 mW for the top (given as 115.5 mW). "Integration notes"
gives release 1.0's older split (9.76 mW of 25.93 mW, 11.0 mW of the top's
23.1 mW), which counted the partitions' clock pins' views differently; the
goals use the release 1.2 figures above.

Estimate
--------

``scripts/clock_power_estimate.tcl`` on the clock tree stage's databases of
the same trees (release 1.1's ``4_cts``; the partition's tree gains one flop
in release 1.2), with release 1.1's sign-off activity, against release
1.1's sign-off of the routed trees:

===========  ============  ============  =======
Level        Estimate      Sign-off      Error
===========  ============  ============  =======
partition    9.527 mW      9.694 mW      -1.7%
top          9.178 mW      9.234 mW      -0.6%
===========  ============  ============  =======

The wires take most of the difference (partition 0.980 against 1.149 mW).
A first estimate of the top read 11.97 mW, 3.6 mW of it at the sink pins:
it had read the flow's views of the placed partition, whose clock pin
carries the whole unbuffered clock net. With the final views that sign-off
reads (``ESTIMATE_BLOCK_VIEWS``) the sink pins take 0.803 mW.

Candidates
----------

Each built with ``flow/common/cts.tcl`` (partition) or
``flow/shilka_evb/cts.tcl`` (top) on release 1.1's ``3_place`` database,
with the options in the variant file, then estimated. Setup and hold are the
stage's own report after its repair (``4_cts``); insertion and skew at the
slow corner from its clock report.

======  ===================================  ========  =========  =====  ======  =====
Level   Root, tree, leaf buffers             Clock mW  Insertion  Skew   Setup   Hold
======  ===================================  ========  =========  =====  ======  =====
group   buf_16 for all (release)             9.527     1.62-1.83  0.210  +0.022  0.080
group   buf_16, buf_8, buf_4                 5.892     1.87-2.15  0.279  +0.026  0.081
group   buf_16, buf_4, buf_4                 5.653     2.25-2.53  0.278  +0.055  0.080
group   buf_8, buf_8, buf_2                  4.527     1.92-2.20  0.279  +0.293  0.080
group   buf_8, buf_4, buf_2                  4.097     2.25-2.53  0.277  +0.121  0.081
group   buf_8, buf_8, buf_4 (chosen)         4.807     1.74-2.01  0.272  +0.286  0.080
top     buf_16 for all (release)             9.178     1.96-2.12  0.164  +0.059  0.071
top     buf_16, buf_8, buf_4 (chosen)        5.162     1.99-2.29  0.305  +0.018  0.073
top     buf_16, buf_4, buf_4                 4.543     2.29-2.81  0.521  +0.001  0.070
======  ===================================  ========  =========  =====  ======  =====

Every candidate but the release builds without dummy loads. The top's rows
give its own core flops, on release 1.1's partition views. The option
``-delay_buffer_derate 0`` was tried on two partition candidates and changed
nothing: the tree builder's own balance buffers (``delaybuf_*``) stayed.

Release 1.3's own trees at the clock tree stage
-----------------------------------------------

Release 1.3's partition (release 1.2's RTL, synthesized to the same netlist
as release 1.2's, byte for byte) placed and built with the chosen options,
then with the design review's fixes (rows P-2 and P-3): the gated nets'
leaves sized down and the balance aimed at the latest flop. The top was
built on that partition's first views. Estimates with release 1.2's
workload activity, the top's with release 1.2's final partition views.

==============================  =========  =========  =====  ======  =====  ======
Build                           Clock mW   Insertion  Skew   Setup   Hold   Hold
                                                                            buffers
==============================  =========  =========  =====  ======  =====  ======
partition, chosen options       4.880      1.71-1.96  0.242  +0.736  0.080  296
partition, with the fixes       4.581      1.72-1.96  0.238  +0.755  0.083  296
top, chosen options             (views)    2.09-2.40  0.303  +0.434  0.070  8
top, with the fixes             4.597      2.09-2.40  0.305  +0.434  0.070  7
==============================  =========  =========  =====  ======  =====  ======

The top's insertion and skew are those of the core domain with the
partitions' flops. Sizing the leaves down took 416 buffers in the partition
and 560 at the top to ``sg13g2_buf_4``. In the partition the macro clock
pins lag the flops' mean by 0.079 to 0.150 ns. The partition reached global
route at +0.102 ns after repair with no overflow, and the top at +0.612 ns
with no overflow (both before the fixes, which change only the leaves'
buffers).
