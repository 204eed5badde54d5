First placement of the top
==========================

The top was placed around four copies of an early abstract of the placed
partition (``make place-shilka_evb``), with each corner's timing view written
in a session of its own. All figures rest on that abstract, ideal clocks and
placement parasitics, so they are estimates.

Placer crash
------------

Timing-driven global placement stopped twice in the same place, once in the
stage that also stitched the chains and once in a fresh session::

  [INFO GPL-0106] Timing-driven: worst slack -1.4604193e-09
  Signal 11 received
   2# gpl::NesterovBaseCommon::getWireLengthGradientWA(gpl::GCell const*, float, float) const

The crash follows the placer's own repair_design pass, whose buffers it keeps
by default. At the top the placer now only reweights nets
(``-keep_resize_below_overflow 0``), and repair_design buffers afterwards.
The partition keeps the default, which runs clean there.

Free scan controls
------------------

The flow first left both ``scan_en`` and ``test_mode`` free at half the core
period. The worst paths were then artefacts: ``test_mode`` through the reset
bypass mux into every reset pin, and ``scan_en`` into the out_clk flops under
the core-to-output crossing bound. The test mode now stays low in the flow,
since it only selects static bypasses, and the scan enable is free with no
input delay, which still times and repairs every shift path.

Supply grid
-----------

With the partition's TopMetal1 obstruction removed from its abstract, the
top's TopMetal1 straps ran across the partitions over their own supply pins.
With the obstruction kept, the top's TopMetal2 straps run over the
partitions and a macro grid of ``add_pdn_connect`` alone joins them to the
partitions' TopMetal1 pins; ``check_power_grid`` passes on VDD and VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after global placement
     - WNS after repair
     - WNS placed
     - TNS placed
   * - scan_en and test_mode free at 4.854 ns
     - -72.8 ns
     - -1.555 ns
     - not run
     - not run
   * - test_mode low, scan_en free
     - -70.7 ns
     - -1.309 ns
     - -1.307 ns
     - -23.2 ns
   * - scan_en free with no input delay
     - -63.0 ns
     - +0.005 ns
     - -0.009 ns
     - -0.009 ns

The large figures before repair come from the unbuffered reset and scan
enable nets, which the placer no longer buffers itself.

Open: 60 endpoints stay unconstrained. The top registers bits 31:17 of each
partition's ``csr_rdata``, which the partition drives from constants, so its
timing view has no arc for them. Routing, the clock tree and hold are not run
yet.
