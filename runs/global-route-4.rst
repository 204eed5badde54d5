Global route of shilka_evb, placed by clock domain and function
===============================================================

The top was built again from synthesis to global route with the fixes of
rows L-3 to L-6 in "Design review" and the word stage of row L-4, on the
partition's clocked views and at the top's pinned six threads, in a folder of
its own (``build/top-dev``, the flow's own make targets and stage scripts).

What changed
------------

* The north spine is an exclusive region. Its seed registers are the
  ``reg_clk`` registers of ``u_reg_port`` and the output stage's own
  (``u_out_stage.skid_*``, ``u_out_stage.open_q``) besides the registers that
  drive a north pin (158 in all). A logic cell joins when it feeds only the
  region's cells and north pins, which took in 273 cells at the floorplan.
  Port buffers, repair buffers and clock leaves join the same way before each
  legalization, and other cells that the placer leaves in the spine go down to
  the band's top rows (six at detailed placement).
* The spine's mouth (60.48 um) has no rows.
* The edge channels' rows are set aside from the floorplan until the port
  buffers exist. The global placer counts every placement blockage as fixed
  area inside each fence, whatever its place: with the two channel
  blockages, the north spine's 66,162 um² region read 97,593 um² of fixed
  cells (``Utilization: -92.566 %``) and the placer diverged (GPL-0307).
* The timing-driven placer's own buffering stopped on the skid entry's
  valid net, which fans out to the output register's 32 multiplexers and runs
  down to the word stage::

    [CRITICAL RSZ-2008] buffering pin u_out_stage.skid_valid_q$_DFFE_PN0P_/Q: wire step options empty

  The 136 nets across the fence are now held from it (``set_dont_touch``
  during ``global_placement`` only), and repair after placement buffers
  them. With the same net held in a probe, placement and repair both
  finished.
* 45 Metal2 jumpers join the band's top-row VSS rail to the straps.
* South pins within the south spine, clock pins with 3.84 um clear; top
  chains stitched nearest-first from their scan inputs (heads 9 to 150 um
  from their pins, against 1.1 to 1.4 mm).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-3 (commit ``b935814``)
     - this run (commit ``dc71be9``)
   * - cells in the north spine
     - 1,275
     - 710 after the tree (the region's members)
   * - nets across the spine's mouth (placed)
     - 204
     - 140, bound 151
   * - placement, setup and hold (ns)
     - -0.001, +0.152
     - +0.002, +0.168
   * - clock tree, setup and hold (ns)
     - +0.028, +0.070
     - +0.005, +0.070
   * - global route before repair, setup (ns)
     - -9.468
     - -0.316
   * - global route after repair, setup and hold (ns)
     - +0.020, +0.070
     - +0.053, +0.070
   * - overflow
     - 0
     - 0
   * - wire length (um)
     - 2,107,130
     - 1,898,863
   * - TopMetal1 demand
     - 574 (1.44%)
     - 47 (0.12%)
   * - non-link nets with guides in an edge channel or round a partition in a margin
     - 85
     - 0 (four port nets whose pin lies within 5 um of a partition corner
       touch the neighbouring global-route cell, no detour)

The global route (``5_1_grt``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          174320         57087           32.75%             0 /  0 /  0
  Metal3          251300         77843           30.98%             0 /  0 /  0
  Metal4          241211         29428           12.20%             0 /  0 /  0
  Metal5          313244         42946           13.71%             0 /  0 /  0
  TopMetal1        39921            47            0.12%             0 /  0 /  0
  Total          1019996        207351           20.33%             0 /  0 /  0

The worst ``out_clk`` path after repair no longer comes from the FIFO. It runs
from ``evt_ready`` (3.6 ns of input budget) through the port-free logic and a
chain of five ``sg13g2_buf_1`` fan-out buffers to the output register's 32
multiplexers, all beside the north pins (+0.053 ns on global-route
parasitics). The core clock's worst endpoints are the framer's entry register
and the walk sequencer's wait counter (+0.082 and +0.135 ns).

With no overflow and setup met on global-route parasitics, the layout went on
to detailed routing (run route-5).
