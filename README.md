# Shilka-EVB

Shilka-EVB is the spill event builder of a fixed-target beamline readout chip,
on IHP SG13G2 at 103 MHz. Sixteen front-end links deliver fragments during a
beam spill. Four source-group partitions (`evb_group`) store them in linked
page queues, each on two 512x64 store SRAMs and one 512x32 index SRAM, and
between spills the top (`shilka_evb`) walks the event counts, merges the
fragments of each event, appends a CRC-32 and sends the event on a 32-bit
output in its own clock domain. Configuration and status go through a
register port on a third clock.

![Top shilka_evb of release 1.6, placement by unit](runs/shilka_evb.png)

**Release 1.6 gives SIGNOFF PASS at both levels but misses one target, the
partition utilization, so it is not signed off at every target.** One `make
-j2 signoff SIGNOFF_RECORD=--record` from a clean checkout of commit
`80bfdc2`, with an empty build folder, rebuilt both levels from RTL to GDS
and gives **SIGNOFF PASS at `evb_group` (29 checks) and `shilka_evb` (30)**
with the locked power goals; `signoff run --release` passes on `evb_group`
(30 checks), and `make handoff` passes on the release layouts with the pin
order as released (record release-12 in "Runs"). The make's own checks on
the final layouts were still running when these figures were written, so
they are not part of release 1.6's record; on a development build whose
final layouts equal the release run's (same DEF and netlist at both
levels), the antenna check on the GDS passes both levels and the floorplan
check reports the partition's utilization, 54.49% against 53%, as open
(record antenna-gds-1). `signoff run --release` on the top and the
correlation were not run for release 1.6. Release 1.6 puts antenna diodes at
the partition's inputs and the SRAMs' inputs, since release 1.5's top GDS
broke the kit's antenna rule on 24 partition inputs that sign-off's check
cannot see (review row L-7). "Releases" gives every release's figures and
how to rebuild it.

## Targets and results

Every figure comes from the release run of release 1.6, commit `80bfdc2`
(record release-12 in "Runs"), with release 1.5's in brackets, unless the
row names another run. The rows from `make flat-timing`, the scan,
four-state, IR-region, memory-map, pin-order, TopMetal2 and withdrawn-macro
checks and `make correlation` still give release 1.5's figures (record
release-11), since the release run's own checks had not finished; rows that
name record antenna-gds-1 come from layouts equal to the release run's. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner for
hold, on sign-off's extracted parasitics, in both modes.

| Target | Specification | Release 1.6 | Run |
|---|---|---|---|
| Clocks | `core_clk` 9.708 ns (103 MHz), `out_clk` 8.0 ns, `reg_clk` 50 ns, asynchronous; scan shift at 25 MHz | met at both levels and flat in both modes | sign-off of both levels, `make flat-timing` |
| Partition setup and recovery, `core_clk` | positive | setup +0.422 ns (+0.454), recovery +1.577 ns (+1.611) | partition sign-off |
| Partition hold, `core_clk` | positive | +0.043 ns (+0.072) | partition sign-off |
| Top setup: `core_clk`, `out_clk`, `reg_clk` | positive | +1.174, +1.501, +22.072 ns (+1.123, +1.501, +22.072) | top sign-off |
| Top hold: `core_clk`, `out_clk`, `reg_clk` | positive | +0.069, +0.151, +0.158 ns (+0.069, +0.151, +0.158) | top sign-off |
| Flat setup: `core_clk`, `out_clk`, `reg_clk` | positive | +0.454, +1.501, +22.072 ns (+0.454, +1.996, +22.052) | `make flat-timing`, `scripts/clock_slacks.py --flat` |
| Flat hold: `core_clk`, `out_clk`, `reg_clk` | positive | +0.069, +0.151, +0.158 ns (+0.070, +0.136, +0.161) | as above |
| Partition clock tree | insertion at most 3.2 ns, skew 0.35 ns | 1.722 ns mean insertion, skew 0.281 ns (1.709, 0.294) | partition sign-off (goals) |
| Insertion delay and core skew, flat | at most 5.1 ns from each clock port, core skew 0.7 ns | `core_clk` 1.845 to 2.544 ns over 15,409 sinks, skew 0.504 ns (0.457); `out_clk` 1.231 ns, `reg_clk` 0.786 ns at most | `make flat-timing` |
| Clock slew at register and macro clock pins | at most 0.15 ns | partition 86 ps (66), top 100 ps (100) | sign-off of both levels |
| Walk latency | at most 6 cycles, equal to the model | 5 (model 5) | partition sign-off, bench run workload |
| Append and walk rates | one line in 2 cycles, equal to the model | 2.00 and 2.00 (model 2.00 and 2.00) | partition sign-off, bench run workload |
| Event FIFO read latency | 2 `out_clk` cycles; 34 words leave one a cycle after a stall | as the model; the locked benches pass unchanged | top sign-off, bench run frames |
| Register bridge under a reset of one side | an access takes effect whole or not at all | no held field changes before the other side has taken it or seen the reset, in 902 trials | `make check-reg-port-resets` |
| Clock-network power, typical, workload | partition at most 5.0 mW, top's own cells 4.9 mW | 4.771 and 4.829 mW (4.759 and 4.827) | sign-off of both levels (goals) |
| Power, typical, workload | partition at most 21.5 mW, block 104.0 mW | 20.934 and 100.98 mW (20.910 and 100.87) | sign-off of both levels (goals) |
| Partition utilization | 53% of the free core area, logic cells | 54.49% (buffers and ties aside; 54.23%), with 428 antenna diodes of 2,330 um²: **missed**, listed (record antenna-gds-1) | `make check-floorplan FLOOR_STAGE=6_final` |
| Plain channels at the top | at most 30 um | 14.70 to 29.76 um, the edge channels only buffers | `make check-floorplan FLOOR_STAGE=6_final` |
| Static IR drop | 2% per rail: 1.2% partition, 0.8% top | partition 0.027%; top VSS 0.080%, VDD 0.065% (both north spine) | sign-off of both levels |
| DRC, LVS, antennas | clean | clean at both levels (the top reads the partitions as black boxes, signed off in their own run; density not checked) | sign-off of both levels |
| Antennas on the GDS, macros inside | the kit's limit of 200 | no net over 200 at either level with the kit's deck counting a diode only from the layer that joins it (release 1.5's top: 24 nets over, up to 656); record antenna-gds-1 | `make check-antenna-gds` |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | no line wider than 5 um on the final layout | `make check-topmetal2-gds` |
| Withdrawn 1024x64 macro | in no netlist | in none of the 4 final netlists | `make check-withdrawn-macro-final` |
| Scan chains | full scan, every chain in one clock domain, all shifting | partition 4 x 746 to 748; top 1,719 and 1,718 core, 170 `out_clk`, 95 `reg_clk`; all 20 shift on the final netlists | `make check-scan-shift SCAN_STAGE=6_final` |
| Four-state simulation | no unknown control output after reset | none, on the RTL and synthesized netlists of both levels | `make check-xprop` |
| Memory map, pin order | as specified, as released | every store and index word as mapped; pin order of both levels as released | `make check-memory-map`, `make check-pin-order` |
| Coverage | 90% of lines and branches | partition 99.40% and 99.67%; top 99.51% and 99.46% | sign-off of both levels |
| Mutants | signoff's bars | partition 27 of 30, control 20 of 20; top 27 of 30, control 19 of 20 | sign-off of both levels |
| Partition cells, macros | about 16,000; 12 macros | 16,034 logic cells, 20,918 placed (20,645); 12 | partition sign-off |
| Flow-to-sign-off correlation | each clock's global-route slack within 0.1 ns of sign-off's (the project's target) | partition `core_clk` +0.101 ns; top `core_clk` +0.037, `out_clk` -0.134, `reg_clk` +0.080 ns (limit 0.5 ns); hold within 0.011 ns: **missed** on two clocks, listed | `make correlation` |

`PAGES` is 64, the allowed page count that comes nearest the planned 16,000
cells at the first synthesis (record pages-choice).

## What is closed and open

Closed: the specification, the protocol models, the reference model, the
whole RTL at full size, both testbenches with coverage and mutants in CI,
constraints by mode at both levels, and both levels from RTL to GDS with
SIGNOFF PASS at each, in one clean run of each release commit (releases 1.0
to 1.6), with the hand-off views, the pin order as released and the rebanked
memory map. Release 1.5 closes the register bridge under a reset of one side
alone: no flop that the other domain may be taking is cleared by its own
domain's reset (review row R2-5, bench `evb_reg_port_tb`, seen failing on
both faults). Release 1.6 closes the antennas on the GDS: each partition
input has a diode beside its pin and beside each gate that it drives, and
each SRAM input that logic drives has one (review row L-7). Sign-off's
antenna check reads the routed database, where the partition's abstract
gives no gate area and an SRAM's view leaves out its own wire, so it passed
release 1.5's top with 24 partition inputs over the limit on the GDS. The
project's `make check-antenna-gds` stands in for it there, in `make signoff`
("Integration notes", "Antennas"); it fails on release 1.5's top and passes
layouts equal to release 1.6's (record antenna-gds-1).

Open:

- the partition utilization (`signoff/pending`): 54.49% of the core less the
  macros and their halos (logic cells, buffers and ties aside) against the
  specification's 53%, which the outline was sized for at RTL freeze. Release
  1.4's walk changes added 821 logic cells to the partition on that frozen
  outline (the `die_area_um2` goal), and release 1.6's 428 antenna diodes
  (2,330 um²) count in the figure, so it needs about 8,440 um² less logic.
  No reduction has been tried. `make check-floorplan` fails above 53.0% and
  reports the listed row as open;
- the flow-to-sign-off correlation (`signoff/pending`): on release 1.5's
  layouts the partition's `core_clk` global-route slack lies +0.101 ns from
  sign-off's and the top's `out_clk` -0.134 ns, against 0.1 ns, while the
  top's `core_clk` now meets it (+0.037 ns). Three fits of the wire
  parasitics on release 1.4's trees missed it (record rc-calibration-2);
- the top takes 273 hold buffers (release 1.3: 9), mostly on the merge's
  inputs from the partitions; every hold slack is positive;
- the top's `out_clk` setup is +1.501 ns, 0.495 ns below release 1.4's, at
  the event FIFO's read pointer on a placement that the bridge's flops moved;
  the cause was not traced;
- the source links take hold buffers in the edge channels, since the port
  budgets count from the top's mean clock arrival;
- what the span limit does not close ("Shilka-EVB specification", "Known
  limitations"): R set before the first compare after a core reset, a
  partition left behind by the walk (row S-3), corrupted headers inside the
  span, and a span drop that the window flag does not tell from any other;
- the benches see the span hold only through the verdicts that follow it,
  and a core reset that clears the hold shows at no port;
- mutant survivors that no port test separates, each with its reason (record
  mutants-1 gives the classes): partition 9 (a clock gate's test pin), 16
  (the summary's register never reset, read only while it is valid) and 22
  (a header byte bit held outside the header); top 3 (`spill_open` never
  reset), 21 (the reset bypass's test mode), 28 (one bit of the index's
  modulo compare, which needs counts about 32,768 apart) and 90 (`src_ready`
  falling one cycle early when a hold starts on an idle link, a cycle that
  the specification leaves free, "Append path").

## Using the repository

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It runs `signoff run --only lock,design,bench` with the coverage and
mutants at both levels, the flows of both levels
through placement (which stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed partition and the synthesized top, and the project's
own checks, each with its bad case: floorplan and scan targets, the withdrawn
macro, scan shift through every chain of both levels, a four-state
simulation, the proof of the CSR's split event counter, flat timing,
TopMetal2 spacing, the antenna check on GDS, the memory map, the flow-to-sign-off correlation, the
clock power script, the walk sequencer's unit bench at 32,768 (`make
check-walk-seq-counts`) and the register bridge's bench under resets (`make
check-reg-port-resets`).

Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels from RTL to GDS, sign-off of `evb_group` and `shilka_evb`, then the own checks on the final layouts (about 2 h 20 min at `-j2`); `SIGNOFF_RECORD=--record` writes runs/signoff.csv |
| `make bench`, `make mutants`, `make early` | the function checks, coverage and mutants, and `--early` of both levels |
| `make place-evb_group`, `make place-shilka_evb` | flow of each level through placement |
| `make final-evb_group`, `make views-evb_group` | the partition to GDS, and its views for the top, one session a corner |
| `make cts-shilka_evb`, `make route-shilka_evb`, `make final-shilka_evb` | the top's clock trees, routing, ECO stage and GDS |
| `make eco-shilka_evb` | repair on the routed top's extracted wires and routing of the nets it changed; the final layout always passes through it |
| `make handoff`, `make test-handoff` | the hand-off views of both levels from the final layouts, read back, with a manifest; the checks' bad cases |
| `make pin-order`, `make check-pin-order` | the pin order of both levels from the final layouts, against `doc/pins/` |
| `make check-memory-map` | the store and index macros after a known append, against the memory map |
| `make correlation`, `make rc-lengths rc-fit` | each clock's global-route slack against sign-off's on the 100 worst endpoints; the layer table fitted to sign-off's extraction |
| `make clock-power` | the clock-network power of each level by part from its sign-off run (`scripts/clock_power.py`) |
| `python3 scripts/clock_slacks.py build/signoff/NAME` | the worst slack of each clock in a sign-off run, or with `--flat` across both levels in `make flat-timing`'s reports |
| `make flat-timing` | both levels flat in sta, every copy, each mode and corner, with insertion and skew |
| `make check-antenna-gds` | the kit's antenna deck on both levels' final GDS, in a copy that counts a diode or driver only from the layer that joins it (about 21 min on the top); `make test-check-antenna-gds` its bad and good cases |
| `make check-floorplan FLOOR_STAGE=6_final` | floorplan, utilization, channel and scan targets of both final layouts; a miss listed in `signoff/pending` shows as open |
| `make check-scan-shift SCAN_STAGE=6_final`, `make check-xprop` | scan shift and four-state simulations |
| `make check-walk-seq-counts` | the walk sequencer's unit bench at the distances of "Event counts" |
| `make check-reg-port-resets` | the register bridge with a reset of either pin at every nanosecond of an access |
| `make ir-regions`, `make ir-maps` | the top's worst IR drop by region, and a map of each supply net |
| `make pictures` | placement by unit of both levels, the top's band, and the `core_clk` trees, under runs/ |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` | rewrites the bench inputs from the reference model |

Results depend on the thread count. The partition's stages run at four
threads and its detailed routing at eight (`THREADS`, `ROUTE_THREADS`), the
top's at six and ten (`TOP_THREADS`, `TOP_ROUTE_THREADS`), as the layouts
behind the figures were built.

Tools: the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (the event
counter's proof), Python 3, and rumur for the protocol models. The IHP SG13G2
kit and the flow platform are read from `$PDK_ROOT` and `$FLOW_HOME`; the
flow makes its own copy under `build/` without the withdrawn 1024x64 macro.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, budgets and known limitations
- `doc/interface.rst`: ports, formats, registers and every collision
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `doc/design_review.rst`: the review table, each fault with its fix and the test or run that covers it
- `doc/integration.rst`: notes for chip integration
- `doc/releases.rst`: releases 1.0 to 1.6, their figures and listed misses, and how each is rebuilt from its commit
- `runs/index.rst`: the table of runs, with a record of each run that decided something, report excerpts and layout pictures
