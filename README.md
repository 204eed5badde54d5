# Shilka-EVB

Shilka-EVB is the spill event builder of a fixed-target beamline readout chip,
on IHP SG13G2 at 103 MHz. Sixteen front-end links deliver fragments during a
beam spill. Four source-group partitions (`evb_group`) store them in linked
page queues, each on two 512x64 store SRAMs and one 512x32 index SRAM, and
between spills the top (`shilka_evb`) walks the event counts, merges the
fragments of each event, appends a CRC-32 and sends the event on a 32-bit
output in its own clock domain. Configuration and status go through a
register port on a third clock.

![Routed top shilka_evb](runs/shilka_evb.png)

The partition **`evb_group` is signed off**: `signoff run
signoff/evb_group.toml` gives SIGNOFF PASS on its routed layout and GDS
(runs/route-2.rst). The top **`shilka_evb` is not signed off yet**. It was
rebuilt from its floorplan, placed by clock domain and function
with a word stage on the event FIFO's read side, and its final layout (commit
`b66b55a`, runs/route-5.rst) routes clean with setup +0.006 ns and hold
+0.029 ns on extracted parasitics and no slew or load miss. Its whole sign-off
run gives SIGNOFF OPEN with 29 checks passed, DRC, LVS, slack, electrical,
IR drop and gate-level simulation among them. The one check open is antenna:
one net stays at a ratio of 211 against 200 after five rounds of diode
repair, and it stands on `signoff/pending` (runs/signoff-top-2.rst).

## Targets and results

The partition's figures come from commit `6d99b0b` (runs/signoff.csv,
runs/route-2.rst). The top's come from its final layout of commit `b66b55a`
(runs/route-5.rst) and its whole sign-off run (runs/signoff-top-2.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C, 5% OCV | 9.708 ns | partition setup +0.369 ns at sign-off; top +0.006 ns at sign-off (the framer's entry register), flat across both levels the same | runs/route-2.rst; runs/signoff-top-2.rst |
| Output and register clocks | 8.0 ns, 50 ns | `out_clk` +0.342 ns, `reg_clk` +21.6 ns at sign-off (route-3's layout: `out_clk` -0.771 ns) | runs/signoff-top-2.rst |
| Hold at the fast corner | no violation | partition +0.046 ns at sign-off; top +0.029 ns, flat across both levels +0.029 ns (fast, both modes) | runs/route-2.rst; runs/signoff-top-2.rst |
| Partition clock tree | at most 3.2 ns, skew 0.35 ns | 1.673 ns mean insertion, skew 0.262 ns, slew 30.7 ps (sign-off, extracted) | runs/route-2.rst |
| Insertion delay, core skew | at most 5.1 ns, 0.7 ns | flat over all 15,388 core sinks 1.897 to 2.608 ns, skew 0.511 ns; `out_clk` 1.207 ns, `reg_clk` 0.838 ns at most | make flat-timing, on sign-off's extraction |
| Walk latency | at most 6 cycles, equal to the model | 5 (model 5) | partition sign-off, bench run workload |
| Append rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition sign-off, bench run workload |
| Walk rate | one line in 2 cycles, equal to the model | 2.00 (model 2.00) | partition sign-off, bench run workload |
| Event FIFO read latency | 2 `out_clk` cycles (specification) | one word per `out_clk` cycle through a stall, 34 words held (bench case stall_release) | top bench, run frames |
| Partition utilization | 53% of the free core area, logic cells | 53.1% on the final layout (52.9% at the floorplan); 66.4% with every cell but fill, 7.9 points of it clock tree | make check-floorplan-evb_group FLOOR_STAGE=6_final |
| Plain channels at the top | at most 30 um | 14.70 um (margins) to 29.76 um (edge channels), only buffers in them | make check-floorplan-shilka_evb |
| Nets across the spine's mouth | at most half its upright tracks | 143 of at most 151, no other cell in it | make check-floorplan-shilka_evb |
| Top aspect ratio | about 1.3:1 | 1.36:1 (2,651.04 x 1,945.44 um) | make floorplan-shilka_evb |
| Die area goals | partition 988,300 um2, top 5,157,500 um2 | 988,220 and 5,157,439 um2 | runs/signoff-top-2.rst |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.049%; top 0.141% (VDD, north spine) and 0.081% (VSS), the band's VSS 0.048% (route-3's layout: 0.835%) | runs/route-2.rst; runs/signoff-top-2.rst |
| DRC, LVS | clean | partition clean; top DRC 3 of 3 items in 4,007 s (partitions as black boxes, checked in their own run; density not checked), LVS 10 of 10 | runs/route-2.rst; runs/signoff-top-2.rst |
| Withdrawn 1024x64 macro | in no netlist | none | make check-withdrawn-macro |
| Scan chains | full scan, chains within one clock domain | 4 x 744 to 747 per partition; top 2 x 1,718 core, 134 out, 95 reg, each from the register nearest its scan input | make check-scan-shift, make check-floorplan |
| Coverage | 90% of lines and branches | partition 99.4% and 99.7%; top 99.50% and 99.44% | make mutants |
| Mutants | signoff's bars | partition 27 of 30, control 20 of 20; top 26 of 30, control 19 of 20 | runs/mutants-1.rst, make mutants |
| Partition cells | about 16,000 | 15,210 logic cells, 19,799 placed | runs/route-2.rst |
| Macros | 12 | 12 (3 in each of 4 partitions) | |
| Sign-off | SIGNOFF PASS at both levels | evb_group PASS; shilka_evb OPEN on commit `b66b55a` (29 passed; antenna open on the pending list) | runs/route-2.rst; runs/signoff-top-2.rst |

`PAGES` is 64, the allowed page count that comes nearest the planned 16,000
cells at the first synthesis (runs/pages-choice.rst).

## RTL freeze

The RTL was frozen at commit `9d9e579`. Two changes to the top followed,
each for a reason from a report: the word stage on the event FIFO's read
side (commit `dc71be9`), since sign-off read -0.771 ns on the read path that
spanned the die in one `out_clk` cycle (row L-4 in "Design review"), and the
filler kept for a stalled port (commit `0b9a131`, row R3-1 of the review of
that change). The partition's RTL is unchanged. The partition's outline is
written into its settings at 1,250.88 x 790.02 um (988,220 um2), the size
that gives 53% utilization for this netlist; the top's die follows from it
at 2,651.04 x 1,945.44 um (5,157,439 um2).

## What is closed and open

Closed: the specification (`doc/`), the protocol models, the reference model,
the whole RTL at full size, both testbenches with coverage and mutants in CI,
constraints by mode at both levels, the partition from synthesis to GDS with
its whole sign-off passing, and the top's causes of route-3's misses fixed at
their source (rows L-3 to L-6 and R3-1 to R3-7 in "Design review"): the top
placed by clock domain and function with an exclusive north spine, the word
stage, Metal2 jumpers for the rail that the straps miss, the south pins with
clearance round each clock pin, chains stitched from their scan inputs, the
tree builder's delay buffers trimmed at the register tree's root, and long
wires buffered at global route. The hand-off views (`make handoff`), the pin
order of both levels (`doc/pins/`) and the rebanked memory map with its bench
check are in place.

Open:

- one antenna net of the top (ratio 211 against 200 on Metal2 at
  `wire11816/A`) after five rounds of diode repair, on `signoff/pending`;
- the ECO stage (`make eco-shilka_evb`) is outside the chain to the final
  layout: routed from its DEF, the detailed router stops on the four top
  scan-input nets and their port buffers' nets (DRT-0206) while the same nets
  route clean in the flow's own database (runs/route-5.rst);
- the committed partition scripts no longer give the signed-off partition
  exactly: its macros come out 5 nm higher and its pins in another order, so
  a clean `make signoff` builds and signs off a new partition and a top on
  its pins, which has not been run yet;
- `make signoff` from a clean checkout has not been run on this layout, so the
  release (1.0) is not made;
- the source links take hold buffers in the edge channels, because the port
  budgets count from the top's mean clock arrival, about 0.3 ns before the
  partitions' input registers;
- a known weakness of the specification: the window base can creep after a
  long run of corrupt in-window headers (specification, Known limitations);
- mutant survivors that no port test separates, with their reasons
  (runs/mutants-1.rst); the top's five survivors lie outside the word and
  output stages.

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
an unconnected supply), `signoff run --early` on the placed partition and the
synthesized top, and the project's own checks, each with its bad case:
floorplan and scan targets (the top's nets across the spine's mouth and its
chains' end rule among them), the withdrawn macro, scan shift through every
chain of both levels, a four-state simulation in which no control output is
unknown after reset, flat timing, TopMetal2 spacing and the memory map.

Other targets:

| Target | Does |
|---|---|
| `make place-evb_group`, `make place-shilka_evb` | flow of each level through placement |
| `make final-evb_group`, `make views-evb_group` | the partition to GDS, and its views for the top, one session a corner |
| `make cts-shilka_evb`, `make route-shilka_evb`, `make final-shilka_evb` | the top's clock trees, routing and GDS |
| `make eco-shilka_evb` | the ECO on the routed top and its routing again from DEF (stops in detailed routing, see Open) |
| `make handoff`, `make test-handoff` | the hand-off views of both levels from the final layouts, read back, with a manifest; the checks' bad cases |
| `make pin-order`, `make check-pin-order` | the pin order of both levels from the final layouts, against `doc/pins/` |
| `make check-memory-map` | the store and index macros after a known append, against the memory map |
| `make ir-regions` | the top's worst IR drop by region, from its sign-off run |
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
