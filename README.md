# Shilka-EVB

Shilka-EVB is the spill event builder of a fixed-target beamline readout chip,
on IHP SG13G2 at 103 MHz. Sixteen front-end links deliver fragments during a
beam spill. Four source-group partitions (`evb_group`) store them in linked
page queues, each on two 512x64 store SRAMs and one 512x32 index SRAM, and
between spills the top (`shilka_evb`) walks the event counts, merges the
fragments of each event, appends a CRC-32 and sends the event on a 32-bit
output in its own clock domain. Configuration and status go through a
register port on a third clock.

![Routed partition evb_group](runs/evb_group.png)

The partition **`evb_group` is signed off**: `signoff run
signoff/evb_group.toml` gives SIGNOFF PASS on its routed layout and GDS
(runs/route-2.rst). The top **`shilka_evb` is not signed off**: its whole
sign-off run on commit `d4f31fb` gives SIGNOFF OPEN, with 27 checks passed
(DRC, LVS, crossings and gate-level simulation among them) and three open on
`signoff/pending`: slew and load of round-about register port nets, setup
in the event output's clock, and IR drop on one rail (runs/signoff-top-1.rst). The
causes of all three are found (runs/route-4.rst). The ECO stage that repairs
them on the routed top is written, but its routing of the repaired top stops
on six scan-input nets at the south edge whose pins the router never
reaches, so the final layout does not use it yet.

## Targets and results

Every figure comes from the run named in its row. The partition's sign-off
figures come from commit `6d99b0b` (runs/signoff.csv, runs/route-2.rst). The
top's come from its layout of commit `b935814` (route-3), signed off whole on
commit `d4f31fb` (runs/signoff-top-1.rst, fourth run), whose figures lie
within 2% of runs/signoff.csv; the RTL is frozen at commit `9d9e579`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV | 9.708 ns | partition setup +0.369 ns at sign-off; top -0.771 ns (event FIFO read into the output register, `out_clk`), core clock met; flat across both levels the same -0.771 ns | runs/route-2.rst; runs/signoff-top-1.rst |
| Output and register clocks | 8.0 ns, 50 ns | `out_clk` -0.771 ns and output setup -0.080 ns (open); `reg_clk` met | runs/signoff-top-1.rst |
| Hold at the fast corner | no violation | partition +0.046 ns at sign-off; flat across both levels +0.045 ns (fast, both modes) | runs/route-2.rst; runs/signoff-top-1.rst |
| Partition clock tree | at most 3.2 ns, skew 0.35 ns | 1.673 ns mean insertion, skew 0.262 ns, slew 30.7 ps (sign-off, extracted) | runs/route-2.rst |
| Insertion delay, core skew | at most 5.1 ns, 0.7 ns | flat over all 15,388 core sinks 1.863 to 2.446 ns, skew 0.387 ns; `out_clk` 1.073 ns, `reg_clk` 0.893 ns at most | runs/signoff-top-1.rst |
| Walk latency | at most 6 cycles, equal to the model | 5 (model 5) | partition sign-off, bench run workload |
| Append rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition sign-off, bench run workload |
| Walk rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition sign-off, bench run workload |
| Partition utilization | 53% | 53.1% on the final layout (52.9% at the floorplan), buffers and ties aside | make check-floorplan-evb_group FLOOR_STAGE=6_final |
| Plain channels at the top | at most 30 um | 14.70 um (margins) to 29.76 um (edge channels), only buffers in them | make check-floorplan-shilka_evb |
| Top aspect ratio | about 1.3:1 | 1.36:1 (2,651.04 x 1,945.44 um) | make floorplan-shilka_evb |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.049% (ideal supplies at its TopMetal1 pins); top 0.835% on VSS (open, share 0.8%), all on one rail of the band's top row that has no via to the grid | runs/route-2.rst; runs/signoff-top-1.rst; runs/route-4.rst |
| DRC, LVS | clean | both levels DRC and LVS clean (partitions checked in their own run) | runs/route-2.rst; runs/signoff-top-1.rst |
| Withdrawn 1024x64 macro | in no netlist | none | make check-withdrawn-macro |
| Scan chains | full scan, chains within one clock domain | 4 x 744 to 747 per partition, shift through the final netlist; top 2 x 1,718 core, 65 out, 95 reg | make check-scan-shift |
| Coverage | 90% of lines and branches | partition 99.4% and 99.7%; top from the bench run | make mutants |
| Mutants | signoff's bars | partition 27 of 30, control 20 of 20 | runs/mutants-1.rst |
| Partition cells | about 16,000 | 15,210 logic cells, 19,799 placed | runs/route-2.rst |
| Macros | 12 | 12 (3 in each of 4 partitions) | |
| Sign-off | SIGNOFF PASS at both levels | evb_group PASS; shilka_evb OPEN on commit `d4f31fb` (27 passed; electrical, slack and IR open on the pending list; DRC 3 of 3 in 5,246 s) | runs/route-2.rst; runs/signoff-top-1.rst |

`PAGES` is 64, the allowed page count that comes nearest the planned 16,000
cells at the first synthesis (runs/pages-choice.rst).

## RTL freeze

The RTL is frozen at commit `9d9e579`: no run of this step called for an RTL
change. A later change needs a reason from a report, a review or a failing
test. The partition's outline is written into its settings at 1,250.88 x
790.02 um (988,220 um2), the size that gives 53% utilization for this
netlist; the top's die follows from it at 2,651.04 x 1,945.44 um
(5,157,439 um2).

## What is closed and open

Closed: the specification (`doc/`), the protocol models, the reference model,
the whole RTL at full size, both testbenches with coverage and mutants in CI,
constraints by mode at both levels, and the partition from synthesis to GDS
with its whole sign-off passing; the top to GDS with its whole sign-off run
to a verdict (OPEN, every miss listed). The two floorplan faults that the first
routing runs found are fixed (rows L-1 and L-2 of the review table): bank 1
sits on the partition's south edge, and the top's spine is 89.76 um wide.

Open:

- the top's slew and load misses (86 and 32 pins at the slow corner): the
  spine's mouth above the band runs short of upright tracks, and the global
  router sends about 300 nets of the register port round partition 0 or 2
  through the edge channels and the north margin, 3.5 to 4 mm each, which
  repair at the tree's stage had not seen;
- setup in `out_clk`: the event FIFO's read multiplexer into the output
  register misses by 0.771 ns, and `evt_data[17]` by 0.080 ns at the port.
  The flow's final report now scales the extracted capacitance by corner as
  sign-off does (1.12 slow, 0.88 fast) and reads the same -0.771 ns; before,
  on nominal wires, it read -0.180 ns;
- the top's IR drop on VSS, 0.835% against its 0.8% share: the upper rail of
  the band's top row under partitions 0 and 2 has no via to the TopMetal1
  straps, which end 3.2 um short of it;
- the ECO stage (`make eco-shilka_evb`: `flow/shilka_evb/eco.tcl` and
  `eco_route.tcl`) takes that row out of use and repairs slew, load, setup and
  hold on the extracted wires (its estimate: setup +0.088 ns, hold +0.070 ns,
  no slew or load violation), then routes the top again from its DEF. Routed
  in the ECO's own database, the router stopped with a segmentation fault in
  its connectivity check at every thread count tried, even with no ECO
  change; from the DEF it stalls at 36 violations and then stops on an
  error of the same check, which names six scan-input nets from the south
  edge (`scan_in[16]` to `[19]` and their input buffers' nets) with a pin
  never reached, so the final layout does not use the stage yet
  (runs/route-4.rst);
- the source links take 36 hold buffers in the edge channels, because the
  port budgets count from the top's mean clock arrival, about 0.3 ns before
  the partitions' input registers; budgeting that offset into the
  partition's source-pin minimum delay would move the delay inside;
- a known weakness of the specification: the window base can creep after a
  long run of corrupt in-window headers (specification, Known limitations);
- mutant survivors that no port test separates, with their reasons
  (runs/mutants-1.rst).

## Layout

| Level | Die | Picture |
|---|---|---|
| `evb_group` | 1,250.88 x 790.02 um | runs/evb_group.png |
| `shilka_evb` | 2,651.04 x 1,945.44 um | runs/shilka_evb.png |

## Using the repository

The test command, which CI runs from a clean clone:

    make ci

It runs `signoff run --only lock,design,bench` and the coverage and mutants
at both levels, the flows of both levels through placement (which stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on the
placed partition and the synthesized top, and the project's own checks, each
with its bad case: floorplan and scan targets, the withdrawn macro, scan shift
through every chain of both levels, a four-state simulation in which no
control output is unknown after reset, flat timing and TopMetal2 spacing.

Other targets:

| Target | Does |
|---|---|
| `make place-evb_group`, `make place-shilka_evb` | flow of each level through placement |
| `make final-evb_group`, `make views-evb_group` | the partition to GDS, and its views for the top, one session a corner |
| `make cts-shilka_evb`, `make route-shilka_evb`, `make final-shilka_evb` | the top's clock trees, routing and GDS |
| `make eco-shilka_evb` | the ECO on the routed top and its routing again (stops in detailed routing, see Open) |
| `make signoff` | every level to GDS, both whole sign-off runs, then the own checks on the final layouts; `SIGNOFF_RECORD=--record` writes runs/signoff.csv |
| `make check-floorplan FLOOR_STAGE=6_final` | floorplan, utilization, channel and scan targets of both final layouts |
| `make check-scan-shift SCAN_STAGE=6_final`, `make check-xprop` | scan shift and four-state simulations |
| `make flat-timing` | both levels flat in sta, every copy, each mode and corner, with insertion and skew |
| `make check-topmetal2-gds` | TopMetal2 spacing on the top's GDS |
| `make synth-evb_group PAGES=128` | synthesis at another page count, in its own folder |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` | rewrites the bench inputs from the reference model |
| `make pictures` | layout pictures under runs/ |

Results depend on the thread count. The partition's stages run at four
threads and its detailed routing at eight (`THREADS`, `ROUTE_THREADS`), the
top's at six and ten (`TOP_THREADS`, `TOP_ROUTE_THREADS`), as the layouts
behind the figures were built.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for the protocol models. The IHP SG13G2 kit and the flow
platform are read from `$PDK_ROOT` and `$FLOW_HOME`; the flow makes its own
copy under `build/` without the withdrawn 1024x64 macro.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and every collision
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records, report excerpts and layout pictures
