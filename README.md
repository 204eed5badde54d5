# Shilka-EVB

Shilka-EVB is the spill event builder of a fixed-target beamline readout chip,
on IHP SG13G2 at 103 MHz. Sixteen front-end links deliver fragments during a
beam spill. Four source-group partitions (`evb_group`) store them in linked
page queues, each on two 512x64 store SRAMs and one 512x32 index SRAM, and
between spills the top (`shilka_evb`) walks the event counts, merges the
fragments of each event, appends a CRC-32 and sends the event on a 32-bit
output in its own clock domain. Configuration and status go through a
register port on a third clock.

![Placed top, four partitions around the band of top logic](runs/shilka_evb.png)

The design is **not signed off**. Both levels are placed at the final clock
and both have their clock trees. Neither routes yet (runs/global-route-1.rst
to global-route-3.rst), so there is no GDS and no whole sign-off run of
either level.

## Targets and results

Every figure comes from the RTL and constraints of commit `9d9e579`, which
are unchanged since, and from the run named in its row (the bench figures
from `signoff run --only design,bench,coverage,mutants` on commit `813e800`).
Placement and clock-tree figures are slow-corner setup and fast-corner hold
estimates with placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV | 9.708 ns | partition WNS +0.526 ns, top WNS +0.168 ns after placement | runs/placement-3.rst |
| Output and register clocks | 8.0 ns, 50 ns | met after placement (top) | runs/placement-3.rst |
| Hold at the fast corner | no violation | partition +0.059 ns, top +0.070 ns after the tree (placement parasitics) | runs/clock-tree-1.rst, clock-tree-2.rst |
| Insertion delay, core skew | at most 5.1 ns, 0.7 ns | estimate 2.65 to 2.98 ns over the core domain, skew 0.33 ns (partition pins 0.92 ns, partition alone 2.11 to 2.39 ns); not yet measured flat on a routed layout | runs/clock-tree-1.rst, clock-tree-2.rst |
| Walk latency | at most 6 cycles, equal to the model | 5 (model 5) | partition bench, run workload |
| Append rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition bench, run workload |
| Walk rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition bench, run workload |
| Partition utilization | 53% | 52.8% (buffers and ties aside) | runs/placement-3.rst |
| Plain channels at the top | at most 30 um | 14.70 to 29.76 um | make check-floorplan-shilka_evb |
| Top aspect ratio | about 1.3:1 | 1.35:1 (2,591.04 x 1,918.56 um) | runs/placement-3.rst |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | not measured yet | |
| Withdrawn 1024x64 macro | in no netlist | none in 15 netlists | make check-withdrawn-macro |
| Scan chains | full scan, chains within one clock domain | 4 x 744 to 747 per partition; top 2 x 1,718 core, 65 out, 95 reg; all 20 shift through | make check-scan-shift |
| Partition clock tree | at most 3.2 ns, skew 0.35 ns | 2.11 to 2.39 ns, skew 0.279 ns (before routing) | runs/clock-tree-1.rst |
| Partition cells | about 16,000 | 16,713 (15,213 without buffers and ties) at PAGES 64 | runs/pages-choice.rst |
| Top cells | about 14,000 own | 13,024 (12,049 without buffers and ties) | make synth-shilka_evb |
| Macros | 12 | 12 (3 in each of 4 partitions) | |
| Sign-off | SIGNOFF PASS at both levels | function checks only so far | make ci |

`PAGES` is 64, the allowed page count that comes nearest the planned 16,000
cells at the first synthesis (runs/pages-choice.rst).

## What is closed and open

Closed: the specification (`doc/`), the protocol models, the reference model,
the whole RTL at full size, both testbenches (twelve runs at the partition,
ten at the top) with coverage and mutants, constraints by mode at both levels,
synthesis, designed floorplans, power grids, scan insertion and placement of
both levels.

Open, in the order they come:

- the partition's global route overflows (1,609 with the planned floorplan):
  the store channel between the banks opens only at its east end, no signal
  layer crosses a bank upright, and the placer parks unrelated logic in the
  channel. A west corridor with a fence over the channel made it worse
  (4,249), because the fenced cells' own reset, scan and buffer nets still
  cross bank 1. The next floorplan must bring every channel net out through
  the channel's ends or move a bank;
- the top's global route overflows (1,424) where the 118 north-edge nets
  climb the 59.5 um spine; the spine must widen or the output stage and
  register port must sit in it near the north edge;
- routing, fill, GDS and the hand-off views of both levels, and the whole
  sign-off run of each level in each mode;
- the project's own scripts that run only on the final layouts (scan shift
  simulation, four-state simulation, flat timing, insertion delay and skew,
  TopMetal2 spacing);
- a known weakness of the specification: the window base can creep after a
  long run of corrupt in-window headers (specification, Known limitations);
- the outline is derived from each synthesis and is frozen at RTL freeze.

## Layout

| Level | Die | Picture |
|---|---|---|
| `evb_group` | 1,250.88 x 797.58 um | runs/evb_group.png |
| `shilka_evb` | 2,591.04 x 1,918.56 um | runs/shilka_evb.png |

## Using the repository

The test command, which CI runs from a clean clone:

    make ci

It runs `signoff run --only lock,design,bench` and the mutants at both levels,
the partition's flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the top's flow through placement, `signoff run --early`
on the placed partition and the synthesized top, and the project's own checks,
each with its bad case: floorplan and scan targets, the withdrawn macro, a scan
shift through all 4 partition chains and all 20 top chains, and a four-state
simulation in which no control output is unknown after reset.

Other targets:

| Target | Does |
|---|---|
| `make place-evb_group`, `make place-shilka_evb` | flow of each level through placement |
| `make synth-evb_group PAGES=128` | synthesis at another page count, in its own folder |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make check-scan-shift`, `make check-xprop` | scan shift and four-state simulations (`SCAN_STAGE=6_final` for final netlists) |
| `make cts-evb_group`, `make route-evb_group` | the partition's clock tree and routing |
| `make cts-shilka_evb`, `make route-shilka_evb` | the top's clock trees (from clocked partition views) and routing |
| `make signoff` | every level to GDS, the whole sign-off and the own checks (the top stops at its missing final layout for now) |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` | rewrites the bench inputs from the reference model |
| `make pictures` | layout pictures under runs/ |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, Python 3, and rumur for
the protocol models. The IHP SG13G2 kit and the flow platform are read from
`$PDK_ROOT` and `$FLOW_HOME`; the flow makes its own copy under `build/`
without the withdrawn 1024x64 macro.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and every collision
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and layout pictures
