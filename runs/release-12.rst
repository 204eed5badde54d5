Release 1.6: antenna diodes at the partition's inputs, both levels rebuilt in one clean run
===========================================================================================

One ``make -j2 signoff SIGNOFF_RECORD=--record`` of commit ``80bfdc2``, from
a clean checkout with an empty build folder, at the pinned thread counts
(partition 4 and 8, top 6 and 10), with ``make pictures``, ``make handoff``
and ``signoff run --release`` on the partition run beside it on the same
layouts once they were written. The record of the fault, of its reproduction
on release 1.5's layouts and of the first diode build is antenna-gds-1.

Commands, from the checkout's root, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``::

  make -j2 signoff SIGNOFF_RECORD=--record
  make pictures
  make handoff
  signoff run signoff/evb_group.toml -j 6 --release --out build/signoff-release/evb_group

Layouts
-------

The partition's diode stage seated every input's and gate's diode at its
point::

  [FLOW] input diodes: 85, 5.0 um from their point at the median, 29.5 um at most
  [FLOW] sram diodes: 197, 17.9 um from their point at the median, 32.0 um at most
  [FLOW] antenna diodes: 85 beside input pins, 80 beside the gates that they drive (0 of these found no room in their row and were legalized), 197 beside SRAM inputs; 527 SRAM inputs held by tie cells and 18 unconnected partition inputs left without

(an input's distance is from the pin on the die's edge, 3.78 um below the
first row), and global route seated one beside each gate that its repair
put on an input::

  [FLOW] 46 antenna diodes beside gates that repair put on the inputs, 0 of them legalized

The partition's final layout holds 428 diodes (with those of antenna
repair), 2,330 um². Its check_antennas found no violation after detailed
routing. The top's flow is unchanged: its final DEF equals that of the
rebuild of release 1.5's commit ``67ed487`` in record antenna-gds-1, and
only its GDS was streamed again with the new partition.

Results
-------

Sign-off in the make:

- ``SIGNOFF PASS evb_group: 29 passed`` (not applicable: frozen, rebuilt,
  levels, faults, record): ``core_clk`` setup +0.422 ns, recovery +1.577 ns,
  hold +0.043 ns; ``clock_power_mw`` 4.771 (at most 5.0), ``power_mw``
  20.934 (at most 21.5), ``clock_latency_ns`` 1.722 (at most 3.2),
  ``clock_skew_ns`` 0.281 (at most 0.35), clock slew 86 ps, walk latency 5,
  append and walk rates 2; 16,034 logic cells, 20,918 placed; IR drop
  0.027%; coverage 99.40% and 99.67%;
- ``SIGNOFF PASS shilka_evb: 30 passed`` (not applicable: frozen, rebuilt,
  faults, record): setup ``core_clk`` +1.174, ``out_clk`` +1.501,
  ``reg_clk`` +22.072 ns; hold +0.069, +0.151, +0.158 ns;
  ``clock_power_mw`` 4.829 (at most 4.9), ``power_mw`` 100.98 (at most
  104.0); clock insertion 2.093 ns mean, skew 0.442 ns, slew 100 ps; IR drop
  0.080%; 21,416 placed cells.

Beside the make, on the same layouts:

- ``signoff run --release`` on ``evb_group``: ``SIGNOFF PASS evb_group: 30
  passed`` in 13 min 46 s (beside the top's sign-off);
- ``make handoff``: 77 PASS lines and no FAIL in its log, the pin order of
  both levels as released;
- ``make pictures``: the partition's pictures changed with its diodes; the
  top's are unchanged.

Not finished or not run when this record was written: the make's own checks
(``make signoff-checks``: flat timing was running; the antenna check on the
GDS, the floorplan, scan, four-state, IR-region, memory-map, withdrawn-macro,
pin-order and clock-power checks had not run in it), so the make's last line
is not recorded; ``signoff run --release`` on the top; ``make
correlation``. The development build of record antenna-gds-1 has final
layouts equal to this run's (same DEF and netlist at both levels) and passes
``make check-antenna-gds`` at both levels with no net standing, and its
floorplan check gives::

  OPEN  utilization 54.49% (buffers and ties aside) at most 53.0% (row utilization of signoff/pending)

