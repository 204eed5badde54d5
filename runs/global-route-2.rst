Store channel corridor and fence
================================

The first global route of the partition overflowed because the store channel
opened only at its east end and the placer filled it with logic (see the
global route record before this one). This run opens the channel's west end
and fences it, in one change, and takes the partition through global route
(``make -f flow/flow.mk GROUP_DIR=build/evb_group-corridor
build/evb_group-corridor/5_1_grt.odb``, four threads). It still overflowed, so
detailed routing was not started.

Change
------

The banks now sit 48 um east of the core's west edge. The corridor west of
them holds no rows, and its width comes from the nets that enter the channel
from the west (about 96 on Metal2 and Metal4 at 2.5 adjusted tracks per um,
used to 80%, as derived in the partition's settings). The die grew by the
corridor and lost height, because the corridor is counted as a keep-out so
that the rows stay at 53%.

Every tie is repaired at the floorplan, and neighbouring bank pins with the
same constant share one tie again (138 ties for 414 pins). An exclusive region
over the five rows between the banks' halos then takes a group of the cells
found from the banks' pins: the driver of each bank input, the reader of each
bank output, and the registers those readers load. Before every legalization
the group takes in new drivers of bank pins and the clock buffers that the
tree placed inside it. The placer runs the two regions separately and starts
its timing-driven rounds on the mean of their overflows, so the thresholds
were lowered to 40% and 15%. With the stock 64% and 20% the first round came
at iteration 13, before the core had spread, and placed setup fell to
-1.849 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (global route 1)
     - Corridor and fence
   * - Die
     - 1,250.88 x 797.58 um
     - 1,298.88 x 782.46 um
   * - Utilization (rows, buffers and ties aside)
     - 52.8%
     - 53.0%
   * - Channel cells
     - 872, mostly foreign logic
     - 343 placed, 498 after the tree, all of the allowed kinds
   * - Channel region use
     - no fence
     - 66% of 14,827 um2 at placement
   * - Setup WNS, placed (slow)
     - +0.526 ns
     - +0.027 ns
   * - Setup WNS, clocked (slow)
     - +0.195 ns
     - +0.002 ns
   * - Hold WNS, clocked (fast)
     - +0.059 ns
     - +0.045 ns
   * - Insertion delay
     - 2.109 to 2.387 ns
     - 1.844 to 2.524 ns
   * - Skew
     - 0.279 ns
     - 0.680 ns
   * - Global route overflow
     - 1,609
     - 4,249

The tree legalized without ``DPL-0036``, since its 46 buffers in the channel
joined the fence. Its capture subtree now spans the channel's 784 um with 31
``sg13g2_buf_16`` in five levels, so the capture register comes last
(2.52 ns), the banks trail the flops' mean by 0.23 ns instead of leading it,
and the skew repair found nothing it may delay: the early register tree hangs
on the clock port beside the macro tree, and the repair only delays subtrees
whose parent is a cell.

The router's summary::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           49831         32383           64.99%             1 /  3 / 1708
  Metal3           97643         65742           67.33%             4 /  1 / 1241
  Metal4          123146         35420           28.76%             1 /  3 / 1133
  Metal5          162788         45156           27.74%             6 /  1 / 167
  Total           433408        178701           41.23%            12 /  8 / 4249
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 2,908 congested cells, 2,642 have no capacity and lie over the banks
(1,874 over bank 1, 777 over bank 0), 100 are in the corridor with 134 of
overflow, and 101 in the channel. Every congested net that could be traced
(346 of 500) has a pin on a fenced cell, and 168 of them also reach cells
south of bank 1.

Cause
-----

The fence keeps foreign logic out, but the fenced cells themselves join 273
nets to the rest of the partition. By the member's pin they are the write
data inputs (65), the Q nets of the capture and write data registers (42,
which also carry the scan chain), 21 reset and 21 scan enable nets from
fanout buffers outside the fence, 9 branches of the bank select, 29 inputs of
repair buffers, and the address and enable gates' inputs. Outside the fence
the fanout buffers and repair cells are placed straight south of their loads,
across bank 1, and the router does not take the long way round through either
end of the channel. It routes them over the banks instead, and the corridor,
sized for 96 nets, is over capacity as well.

A second run gathered each chain's channel flops together and let the skew
repair delay subtrees that the port drives. Gathering changed no crossing
net, because the chain runs on Q nets that leave the channel anyway, and
counting repair buffers in front of bank pins as bank drivers brought 136
more cells into the fence after hold repair, which then no longer fitted
(``DPL-0016`` on ``read_data[28]``). Both were reverted.

Open
----

- The fanout trees of reset, scan enable and bank select for the channel's
  129 flops and 64 multiplexers must sit in the channel or enter it from its
  ends, and the register nets from the aligner and to the walk engine must be
  placed so that they run to the channel's ends. The fence as asked admits
  neither.
- The five rows of the channel are 66% full before the tree, the tree and
  hold repair add 150 cells, and a narrower halo inside the channel or a
  wider channel is a floorplan choice for the specification.
- Unchecked: detailed route, antennas, fill, GDS, the views and the whole
  sign-off run.
