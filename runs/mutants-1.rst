Mutant survivors
================

Both benches were run with coverage and mutants at PAGES 64
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``, out
folders ``build/so-surv-group`` and ``build/so-surv-top``). Both pass the bars:
27 of 30 and 19 of 20 in control logic at the partition, 26 of 30 and 19 of 20
at the top. Two earlier survivors (a take stuck at 0 in the source port, and
``discard_partial`` in the packer) are caught since the drops and registers
runs gained directed cases. The survivors that remain, and why no port-level
test catches them:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why it survives
   * - partition 9, top 20
     - ``test_mode`` stuck or inverted at a clock-gate test pin or the reset bypass
     - shows only with ``test_mode`` high, which functional mode holds at 0; scan is tested by the scan shift check
   * - partition 16
     - ``walk_sum_present`` never reset
     - the interface defines the summary only while ``walk_sum_valid`` is high
   * - top 3
     - ``spill_open`` never reset
     - differs only while the partitions and the sequencer are themselves in reset
   * - top 13, top 26
     - one bit of a modulo comparison
     - the comparison reads only the sign bit of the difference (13), or needs two counts in flight about 32,768 apart, which the window forbids (26); the prover did not finish within its minute
   * - partition 21
     - a header byte register bit held outside the header
     - every header shifts in fresh bytes before they are read; no port difference found
   * - top 90
     - ``src_ready`` low for one cycle when a hold starts on an idle link
     - the specification leaves free the cycle in which ``src_ready`` falls when a source port starts to wait with a byte on an idle link ("Append path"). The earlier fall costs a front end at most one more held cycle for each wait, in traffic that the partition may throttle, and traffic that the per-link rate check (frames run) keeps unheld never makes a port wait

The frames run checks the byte count and span of every one of the 16 links
under traffic that the specification's append guarantees keep unheld; it
passes with no held cycle on any link (runs/frames-1.rst).

Verdict wait of the fourth header byte
--------------------------------------

Partition mutant 101 holds ``!verdict`` at 1 in ``pending && !verdict`` of
source port 3. The last byte of a header then waits one cycle longer than the
design for the verdict of the fragment before it, which matters only when the
verdict arrives in the very cycle in which that byte is waiting. The admission
pipeline of the specification fixes when that happens. A header is picked in
the cycle after it completes, the slot stays busy for one more cycle, and the
verdict is registered at the end of that second cycle. When two links send
back-to-back header-only fragments and the second link's headers complete one
edge after the first link's, each header of the second link is picked one
cycle late, and its verdict is registered at the edge before the next header's
last byte arrives. The two links ask for one verdict in two cycles, which is
the partition's bound and not beyond it, so neither link may be held.

The design takes every byte of both links at once. The mutant holds the second
link for one cycle just after its second header, and the link then runs on
at full rate in a later phase. The header rates of the drops run average that
single cycle away, which is why the mutant survived them.

The drops run now sends 30 such fragments on each of two links, outside the
window, for local sources 0 and 1, 1 and 2, 2 and 3, and 3 and 0, so that
every source port is the later link once. The testbench fails the run when a
byte of these fragments is held. It also checks that the later link's first
header completes exactly one edge after the other link's, because with any
other spacing the test proves nothing. A scratch copy of the RTL with the
same change on source port 1 fails the run as well.

We kept the fragments out of the store on purpose. With stored header-only
fragments at exactly the bound, the design itself holds the later link for one
cycle in its third fragment, while both line buffers wait for the append slot.
The specification bounds that path only as a rate, which the workload and dr7
runs measure.

From the mutants run (``signoff run signoff/evb_group.toml -j 4 --only
coverage,mutants``):

.. code-block:: text

   101,control,caught,test=drops,"rtl/evb_src_port.sv:127: '!verdict' stuck at 1 in 'pending && !verdict', in the logic of g_source[3].u_port.wait_verdict"
   ERROR cycle 13940: source 3 count 40000: byte 1 held for 1 cycles on a link that the admission slot keeps at one byte a cycle

.. list-table:: Partition bench before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Mutant 101
     - survivor
     - caught by the drops run
   * - Mutants caught, all
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Walk latency, append and walk cycles per line
     - 5, 2.00, 2.00
     - 5, 2.00, 2.00

Gate-level simulation of the extended drops run was not repeated here.
