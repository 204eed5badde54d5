First route and sign-off of evb_group
=====================================

Bank 1 moved from under bank 0 to the partition's south edge, still mirrored
about x, so that both banks face the logic band between them and no channel
is left (row L-1 of "Design review"). The source pins sit on the west edge
between the banks, and the control, reset and scan pins on the south edge
east of bank 1, ahead of the walk pins. The outline comes out at 1,250.88 x
790.02 um at 52.9% utilization. The partition then went from floorplan to
GDS in one pass (``make build/evb_group/6_final.gds``, four threads, eight
for detailed routing) on commit ``2922792``'s flow, and the whole sign-off
ran on it (``signoff run signoff/evb_group.toml -j 8``).

Routing
-------

Global routing found no overflow at the adjustments of global-route-1::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           47292         29901           63.23%             0 /  0 /  0
  Metal3           92614         57373           61.95%             0 /  0 /  0
  Metal4          116681         30869           26.46%             0 /  0 /  0
  Metal5          154644         23905           15.46%             0 /  0 /  0
  Total           411231        142048           34.54%             0 /  0 /  0

Detailed routing reached 0 violations in its sixth pass, and the router's
antenna check found no net over the limit (one diode placed at global route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (fast)
     - Overflow or DRC
   * - placement
     - +0.095 ns
     - -0.410 ns (not repaired yet)
     - not routed
   * - clock tree, repaired
     - +0.021 ns
     - +0.071 ns
     - not routed
   * - global route, repaired
     - +0.017 ns
     - +0.070 ns
     - 0
   * - final, nominal RC
     - +0.372 ns
     - +0.060 ns
     - 0 router violations
   * - sign-off, slow and fast corners
     - +0.233 ns (func, slow)
     - +0.049 ns (shift, fast)
     - 0 DRC

The worst setup path after the tree is the reset recovery from
``core_rst_n``, through a chain of eleven ``sg13g2_buf_1`` fanout buffers to
a link-table flop. The read path from a bank has about 0.8 ns to spare.

Sign-off
--------

The verdict was SIGNOFF FAIL with 27 checks passing, DRC (890 s), LVS, IR
drop (0.05% on ideal supplies), power, gate-level simulation and slack among
them. Two checks failed:

- structure: 15 constant outputs (``csr_rdata[31:17]``) and 18 unread inputs
  (``csr_wdata[31:14]``). The register port is 32 bits wide and the
  partition's fields are narrower, so both are listed under ``[[allow]]``
  with that reason.
- electrical, port_buffers: 168 ports met logic without a buffer, since the
  floorplan removes synthesis buffers and nothing put port buffers back. The
  flow now runs ``buffer_ports`` after global placement.

Clock figures from the same run: insertion 1.671 ns (mean arrival at the
slow corner), skew 0.242 ns, clock slew 34.6 ps. The partition is run again
with its port buffers (route-2).
