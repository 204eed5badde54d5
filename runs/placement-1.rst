First placement of evb_group
============================

The partition was taken from synthesis through scan stitching and detailed
placement with the project's flow (``make place-evb_group``), four threads.

Store bank timing views
-----------------------

The first timing-driven placement stopped inside the resizer::

  [ERROR RSZ-0169] Max cap for driver u_bank1.u_macro/A_DOUT[9] of type
  RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The flow platform's Liberty files of the 512x64 macro give
``max_capacitance : "6.4e-14"`` on ``A_DOUT``, a value in farads in a library
whose unit is the picofarad, so every read data pin reads as unloadable. The
kit's own release of the same views states 0.064 pF and differs in nothing
else. The run-time platform now takes all three corners of this macro's
Liberty from the kit's release, and both sign-off configurations name those
files under ``[[macro]]``, so the flow and sign-off read the same limit.

Supply grid
-----------

With Metal5 straps over the whole core, pdngen could not join the Metal1
rails (``PDN-0179 Unable to repair all channels``): Metal5 runs parallel to
the rails. The rails now join the TopMetal1 straps through via stacks, and
Metal5 carries straps only over the SRAMs, where it crosses their Metal4
supply pins. ``check_power_grid`` passes on VDD and VSS.

Results
-------

Figures are slow-corner setup with placement parasitics and ideal clocks, so
they are estimates. The RTL changed between the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Utilization
     - WNS after global placement and repair
     - WNS placed
     - TNS placed
   * - development netlist
     - 8,886
     - 53.3%
     - -0.33 ns
     - -0.68 ns
     - -6.5 ns
   * - first RTL, no repair after legalizing
     - 17,559
     - 53.0%
     - +0.014 ns
     - -0.053 ns
     - -0.42 ns
   * - later RTL, repair after legalizing
     - not recorded
     - 53.0%
     - +0.235 ns
     - +0.219 ns
     - 0
   * - RTL edited, outline kept from the run before
     - not recorded
     - 54.8%
     - +0.012 ns
     - +0.064 ns
     - 0
   * - RTL of the report, outline derived again
     - 19,146
     - 52.9%
     - +0.553 ns
     - +0.473 ns
     - 0

The fourth row shows why the outline is only frozen at RTL freeze: the cell
area grew by 3.6% after the outline was set, and utilization moved out of the
1.5-point tolerance of the floorplan check. Until then the floorplan derives
the outline from each synthesis (1,279.20 x 858.06 um in the last run).

Not yet checked: hold (about -0.55 ns before the clock tree, left to the
clock tree stage), routing and extraction.
