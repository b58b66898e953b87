Design review
=============

The architecture was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clocking, the
power grid and the design's own hazards. A second review of the architecture added the
cases S1 to S6. Every fault below was fixed in the specification before the
RTL was written, and each is covered by the testbench run or layout run named
in the last column. Testbench runs are named by their plusargs (for example
``test=tapport``), layout runs by their stage.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered copy of tap_ready cannot carry valid/ready. Word 0 is
       taken while ready is still being captured, so it is sent twice if
       ready stays high, or the next word is withdrawn if ready falls.
     - high
     - tap_ready drives the port register's load enable directly, within the
       355 ps left inside the block; the register sits at the south edge.
     - ``test=tapport`` (exactly once, in order, stable while not ready);
       tap_ready paths in sign-off timing
   * - R2
     - Status kept in the config region is lost, because that region is
       clocked only for register accesses (skip, abort, not stepped).
     - high
     - Status bits and counters sit in the producing region or on the
       ungated branch; the registers only multiplex them.
     - ``test=tapport`` and ``test=lbreset`` read SKIP_COUNT, STATUS and
       NOT_STEPPED after events with no access in flight
   * - R3
     - The ingress FIFO overflows while its read side is gated: idle, 14
       beats arrive in 28 ns and the reader sees reordered beats.
     - high
     - The write side writes only while a synchronized armed flag is set,
       the read side stays clocked until the FIFO is empty, and an overflow
       flag is kept.
     - ``test=ingress`` (beats before arming, long gaps, STATUS.overflow 0)
   * - R4
     - A loopback or ring reset alone cannot clear flops behind a closed
       gate; with pointers at 6 the reader sees 10 entries after a loopback
       reset.
     - high
     - Each region's enable is forced on during every reset that must clear
       it and for the reset pipeline's depth after it.
     - ``test=resets`` (each reset alone, idle with gates closed and in
       mid-frame, first access after each reset)
   * - R5
     - A full false path on the scan ports in func counts them as
       asynchronous with no bound, which sign-off rejects.
     - high
     - In func, scan_in and scan_out are bounded by a commented
       set_max_delay of 889 ps with set_false_path -hold.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions);
       the whole sign-off of run 006 (sdc, constrained and exceptions in func)
   * - R6
     - A 16-bit 3 x 4 complex map needs 13 multipliers per lane, about
       11,000 cells against 6,000.
     - medium
     - 12-bit bins and coefficients, three multiplications per complex
       product, about ten 12 x 12 multipliers per lane.
     - first synthesis cell count per unit; solve cycles in ``test=workload``
   * - R7
     - Port registers far from the mean clock arrival fail the port skew
       check (within 44 ps of the mean at every corner).
     - high
     - Pass-through rows and tap port flops balanced within 30 ps of the
       mean sink arrival at SS and FF.
     - per-region clock report of run 006 (port registers within 12.4 ps at
       SS, 9.7 ps at FF); sign-off clocks check of run 006
   * - R8
     - With scan_en held at 1 the timer passes no edge through an ICG, so
       shift-mode hold through the gates is never repaired.
     - high
     - The flow's SDC leaves scan_en and scan_mode free; only sign-off's
       modes set them by case analysis.
     - sign-off hold in shift of run 006 (+9.6 ps at FF); ``make scan-shift``
       through all sixteen chains
   * - R9
     - The clock window ignored the 5% OCV it is judged with: 345 ps
       nominal becomes 362 ps late.
     - medium
     - The tree is built for nominal 285 to 333 ps at sinks and 126 to
       171 ps at gates.
     - per-region clock report of run 006 at SS with OCV (sinks 257.5 to
       329.6 ps, gates 131.4 to 177.8 ps)
   * - R10
     - A column of three accumulator SRAMs (95.2 um, over 103 um with
       keep-outs) leaves no room for the pass-through rows.
     - medium
     - Tone SRAMs in two columns of two across the despread channel, the
       leakage SRAM at the channel's south end.
     - floorplan check in CI and on the final layout of run 006 (macros
       inside the core, keep-outs, orientation)
   * - R11
     - A skipped solve never reads the accumulators, so the next chip 0
       pass would wait forever.
     - low
     - A skipped solve releases the interlock for every element.
     - ``test=tapport`` (the frame after a skipped solve is solved)
   * - R12
     - A band or map write between solve and stream would stream the wrong
       band or mix two bands' settings.
     - low
     - Frame set and solve set copies (see S1 and S6).
     - ``test=settings``
   * - R13
     - pt_out_valid is 0 during core reset, so a core reset drops the bus
       for its length.
     - low
     - Kept by design and stated in the interface specification.
     - pass-through checker in every run, core reset in ``test=resets``
   * - R14
     - The setup budget is about 650 ps once skew and scan clock-to-output
       count.
     - low
     - Logic planned for about 550 ps per stage at placement.
     - placed timing at SS in the runs table
   * - R15
     - The SRAM views are typical only; a real SS read is near 300 ps.
     - low
     - Read data registered at the macro; SRAM figures marked as estimates.
     - despread loop slack in the runs table
   * - R16
     - The south edge carries 651 pins; the tap port under the tap table
       crowds M5.
     - low
     - Tap pins spread over at least 40 um on M5 and M7.
     - pin check in CI; global route overflow
   * - R17
     - Hold was planned at FF only, but sign-off also checks SS, where the
       loopback inputs have the least margin.
     - low
     - Hold repaired at both corners.
     - sign-off hold at SS and FF in both modes
   * - S1
     - In continuous mode solve N started after frame N+1 had copied new
       settings, so it stepped band 1 with band 0's errors.
     - high
     - A solve set is loaded from the frame set at each frame's last
       sample; the stream latches its band from it.
     - ``test=settings``
   * - S2
     - With tap_ready as the only load enable, an empty port register never
       loads, and a receiver that waits for tap_valid deadlocks.
     - high
     - The port register loads when tap_ready is 1 or tap_valid is 0;
       tap_valid never waits for tap_ready.
     - ``test=tapport`` (receiver that waits for tap_valid)
   * - S3
     - After a loopback reset, RUN stayed set and the next beat started a
       frame at an arbitrary point of the Walsh code.
     - high
     - A loopback reset clears RUN; STATUS.armed comes back from the
       lb_clk side; the neighbour holds lb_valid low until armed reads 1.
     - ``test=lbreset``
   * - S4
     - Taps cleared by reset or written over the ring were not sent before
       they were stepped, so restored taps were applied twice.
     - high
     - After the reset clear all 256 words are streamed, a ring write
       streams its word, and the block arms only after these streams.
     - ``test=restore``
   * - S5
     - A stream delayed past chip 1 of the next frame changes taps in the
       middle of the measurement and moves correct elements.
     - medium
     - A solve is skipped when a stream is still in progress at the end of
       chip 1 of its frame.
     - ``test=tapport``
   * - S6
     - A frame start could copy a half-written coefficient map.
     - medium
     - COMMIT: the frame set is loaded only when COMMIT is set, which then
       clears.
     - ``test=settings``

Release 1.1
-----------

The plan of release 1.1, the clip status added as a functional ECO on the
signed-off layout of release 1.0, was reviewed in the same way. Its five
findings were fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Every bench case ends with a masked STATUS read that expects bit 10
       at 0, and every case clips at least one tap, so one set of cases
       fails one of the two releases.
     - high
     - The cases and the model stay locked for release 1.0. Release 1.1's
       cases come from the patched model and generator, as a patch applied
       to a copy.
     - ``make check-cases`` (each set against its own generator); the
       release 1.1 bench runs on the copy's cases
   * - E2
     - A new flop off a chain fails the floorplan check and the scan shift
       simulation.
     - high
     - The ECO stitches the new flops into a core_clk chain and writes its
       own chain list, which the hand-off delivers.
     - the floorplan check and the scan shift through every chain on the
       ECO's layout (``make signoff``)
   * - E3
     - CI cannot reach the ECO's netlist, so the patched RTL would get no
       coverage or mutants in CI.
     - medium
     - CI runs the patched RTL's bench, coverage and mutants and proves its
       synthesized netlist equal to it. The ECO's final netlist is proved by
       the sign-off's equivalence checks.
     - ``make signoff-ci-clip``, ``make clip-equivalence-synth``; equiv and
       rtl of the release 1.1 sign-off
   * - E4
     - A clear that meets a clip in one core_clk cycle cannot be lined up
       or judged from the ports, because the ring is asynchronous.
     - medium
     - The project's own probe build lines up the clear pulse with a clip
       event inside the block and checks that clip stays set.
     - ``make test-clip-probe`` (``test=clipmeet``, and a damaged copy in
       which the clear wins)
   * - E5
     - With no repair before the incremental route, the repair would need a
       second route after fill.
     - medium
     - Design, setup and hold are repaired in both modes on the placed ECO,
       with the cells of release 1.0 held, and one incremental route
       follows.
     - the ECO stage (``flow/eco_clip.tcl``), run 014

1.25 GHz speed grade
--------------------

The 1.25 GHz grade, release 1.1's function implemented anew with core_clk at
800 ps in the same outline and pins, was reviewed in the same way before the
work started, and its three findings were fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The paths at risk had been taken from release 1.0, but the grade
       implements release 1.1. Its worst path at SS is the status read
       multiplexer that release 1.1's ECO copied in
       (u_regs.handshake_state[0] to ring_rdata[7], +33.9 ps at 889 ps, so
       about -55 ps at 800 ps), worse than the solve lane multiplier
       (-39.5 ps). The clip decode to the sequencer's clip flops was not
       listed.
     - medium
     - The closure list comes from release 1.1's RTL synthesized and placed
       at 800 ps, and names the read multiplexer and the clip decode beside
       the multiplier and the correlator.
     - the grade's first placement census (``runs/017_g1250_census.rst``);
       the grade's sign-off slack (``make signoff``)
   * - G2
     - At exactly 800 ps, core edges at 0.2 + 0.8n ns and lb_clk edges at
       0.3 + 2k ns keep offsets of 0.1 or 0.5 ns for ever, so the chip-end
       and boundary reset searches for a 0.3 ns offset run through all
       2,000 lb_clk edges and fall through. The boundary delays then land on
       core cycles 1, 2, 3, 4, 5 and 7, and one designed cycle is never
       tested. The chip-end reset falls on the same picosecond as a core
       edge, and the bench still passes.
     - medium
     - The grade's bench runs at 799 ps, which visits every phase at 1 ps
       resolution (2,000 mod 799 and 10,000 mod 799 are prime to 799). The
       grade's own bench patch fails a run whose alignment search finds no
       edge.
     - the grade's bench runs (``test=lbreset`` and ``test=boundary`` among
       them); ``make test-g1250-alignment``, which must see both runs fail
       at exactly 800 ps and pass at 799 ps
   * - G3
     - The die-area goal alone holds neither the outline nor the pins. An
       outline of 160.0 x 114.28 um has aspect 1.40 and passes a maximum of
       18,348 um2 but does not drop in, and nothing compared the grade with
       a released layout.
     - low
     - The goal is a window of 18,347 to 18,348 um2. The grade's sign-off
       compares its ports, pin shapes, pin order and outline with release
       1.1's final layout ([frozen] in ``signoff/ceibo_iqc_1250.toml``), and
       the project's own check compares the grade's pin order with the
       released one, position for position.
     - die_area_um2 and frozen in the grade's sign-off;
       ``make check-g1250-pin-order`` and its damaged copy
       ``make test-g1250-pin-order``, which must fail

The review found the 565 ps budget, the 445 ps tap_ready input delay, the
0.8 ns maximum delay, the 320-cycle chip, the 20,780-cycle goal and the 40 ps
port register rule sound. It left the endpoint census, the recovery by SLVT
and useful skew, the watchdog against the longer alignment searches and the
grade's utilization against the floorplan check's ceiling to the
implementation.

Compact derivative
------------------

The compact derivative, release 1.1's function at 1.125 GHz in a smaller
outline of 151.200 x 108.000 um, was reviewed in the same way before the work
started. Its five findings were fixed in the specification and in the
derivative's own layout settings and checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The released pin script does not keep the pin order on a new outline.
       On the compact outline 306 pins change neighbours (287 south, 16 east
       and 3 north). tap_valid moves from after pt_out_data[351] to after
       pt_out_data[342], and core_clk and pt_in_data[255] swap once snapped
       to tracks. Scaling release 1.1's positions alone still leaves 30 swaps
       from the track snapping.
     - high
     - The derivative's own pin step walks each edge in release 1.1's order,
       read from a committed excerpt of its final DEF, and puts every pin on
       the nearest free track of its layer to its scaled position.
     - [frozen] pin_order in the sign-off; ``make check-compact-pin-order``
       in CI on the placed DEF and in ``make signoff`` on the final one, with
       ``make test-compact-pin-order`` (six damaged copies that must fail)
   * - C2
     - The released geometry takes the lost width out of the solve strip,
       which narrows from 22.6 to 16.2 um and fills to 92% next to the lane
       multiplier.
     - medium
     - Strip widths from release 1.1's cell areas at 70% density, in
       flow/geometry_compact.tcl.
     - strip densities at global placement of run 022; global route
       overflow of runs 022 and 023
   * - C3
     - The derivative starts at 59.3% utilization, not 53%. The floorplan
       check passed only up to 61 or 62%, and the placement density was
       0.60.
     - medium
     - The specification states the 59.3% and its reason. The derivative's
       floorplan check has a ceiling of 71% and its placement a density of
       0.70.
     - the derivative's floorplan check (``make GRADE=compact
       check-floorplan`` in CI, check-floorplan-final in ``make signoff``)
   * - C4
     - The tap SRAM leaves 7.96 um north of its keep-out, not 8.9 um, and the
       released check measured from the macro edge, so it would not notice.
     - low
     - The derivative's edge room rule counts the keep-out, with a minimum
       of 5.4 um set from what the pass-through rows need.
     - the derivative's floorplan check, which prints the room of every SRAM
       (7.96 um at the tap SRAM)
   * - C5
     - CI had about 40 s left of its 20-minute aim.
     - low
     - The derivative reuses release 1.1's synthesis and bench, so CI adds
       only its placement, the floorplan check, the pin order check with its
       damaged copies and the placed netlist's equivalence, about 70 s.
       To make room, the grade's alignment test (135 s) moves from CI to the
       grade's part of ``make signoff``.
     - CI's time on a clean clone, recorded in the release notes (section
       CI and sign-off)

The review found the outline (16,329.6 um2, aspect 1.4, 2,760 sites by 392
rows), the tone columns and their legal sites, the pins per edge on their
released layers and the IR drop sound. The clock floors were sound too, with
18.8 ps of margin at the pass-through flops and 14.8 ps at the gates in
release 1.1 and a trunk about 3.3 um shorter. So were the spare cells, which
the sign-off's checks and the project's clock, gating and scan scripts can
tell apart by their name prefix. It left to the implementation the
routability at 70% density, setup and hold on such a layout, the pin placer's
handling of colliding pins, power, scan shift and the hand-off views.

Release 3.1
-----------

Release 3.1 adds STATUS.stall to release 3.0 as a metal-only ECO, built
from the compact derivative's spare cells with no cell added, removed, moved
or resized. Its plan was reviewed in the same way, and its four findings were
fixed in the plan. The last column names the test or check that will judge
each fix on the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The released spare check (``scripts/check_spare_cells.tcl``) fails on
       release 3.1's layout however the used spares are handled. A used
       spare keeps its prefix, so the check fails its ties, open outputs,
       scan pins and clock reach items, and dont_touch once the ECO clears
       it. Left out, it fails the count, which expects exactly the per-group
       figure times 58, and the content of each donor group. Renaming does
       not help, because the sign-off's frozen check knows cells by name and
       sees a renamed spare as one cell removed and one added.
     - medium
     - Used spares keep their names. The check takes the ECO's list of used
       spares, checks each listed cell's wiring against the written mapping,
       counts used and unused spares together, and judges ties, outputs,
       scan pins, clock reach and dont_touch on the unlisted cells only. Two
       damaged cases are added: a used spare that is not listed, and a
       listed spare still on its tie. Release 3.0's run is unchanged, and
       dont_touch is set again on the used spares. Every pin that the
       mapping does not list must keep its net from release 3.0's final
       database, so that no other cell's pin joins an ECO net unseen.
     - the spare check on release 3.1's layout, with its damaged layouts
   * - M2
     - The stated reason for the bit did not hold. With back-to-back frames
       a held word changes nothing that a word sent without a hold would
       not, and a hold that lasts past chip 1 already sets STATUS.skip and
       SKIP_COUNT. The bit is also set by holds in the reset clear stream and
       in ring-write streams, which feed no solve.
     - low to medium
     - The bit is an early warning of a compensator link slower than
       planned, set by a hold in any stream, and STATUS.skip stays the
       indicator of a missed update. The interface specification says both.
     - bench cases with a hold in a solve stream, in the reset clear stream
       and in a ring-write stream, and a hold long enough to skip a solve,
       which must set both bits
   * - M3
     - "The synchronized core reset" named the wrong net. The sequencer's
       core_reset input is two flops ahead of rst_core, which clears
       STATUS.clip. An ECO built on core_reset clears the bit two edges
       early, and the register-by-register equivalence fails.
     - low
     - The sticky bit is reset by rst_core.
     - the sign-off's equivalence of the ECO netlist with the resynthesized
       patched RTL
   * - M4
     - Routing the ECO on "M1 to M7" breaks the released routing settings.
       Signals are routed on M2 to M7, and clock nets on M5 and above with
       their own rule. An ECO route on M1, or a clock connection without the
       rule, would go unseen, since base_layers compares no wires.
     - low
     - Signals are routed on the released layers, and the two clock
       connections on the clock nets' layers with their rule. A goal bounds
       the nets rerouted, and M1 joins the frozen layers if the router
       leaves it unchanged.
     - the frozen items and goals of the ECO's sign-off

The review found the spare cells' kinds and counts, the gating hazards and
the resets sound. It took the tap_ready margin as plausible but not proven,
with the set term taken from a leaf of the load enable's tree. The clock
figures with two new sinks, the scan check on a rewritten chain list and
equivalence with renamed registers were sound too. It did not check real
nets, distances, slacks or FF hold on a database, nor CI's time, the
hand-off's Liberty arcs, the router's collateral reroutes, or whether the
four-state run sees the netlist built from spares.

Release 4.0
-----------

Release 4.0, ``ceibo_iqc_lowpower``, implements release 3.1's function anew
in release 3.0's outline and pins, with the power at the workload cut from
53.2 mW to at most 45.5 mW. Its plan was reviewed against the requirements,
the implemented RTL, constraints, flow and checks, release 1.0's sign-off
power and activity, and the SRAM views. The first finding showed that the
first plan could not reach the goal, so the two-chip despread pass was added
and the revised plan was reviewed again. The nine findings below were fixed
in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first estimate was off by a factor of two. The SRAM views charge
       1.345 pJ on every rising and falling clock edge, and the despread
       gate is open in 48.8% of the workload's cycles, not 97%. Port gates
       alone bring the block to about 48.8 mW, and removing every hold
       buffer saves at most 1.1 mW more.
     - high
     - The plan is restated from the measured activity, and the despread
       engine adds two chips per pass, which halves the accumulator SRAM
       accesses (about 44 mW for the block). The goal stays at 45.5 mW.
     - the sign-off's power figure of release 4.0 and the table of power by
       group against release 3.1 (specification, section Low-power release)
   * - P2
     - The lock does not cover every input of the earlier releases. The
       Makefile, the tool include, design.json and the patched-copy script
       feed every release, and with CI running only release 4.0's layout a
       Makefile change that moves release 1.0's synthesis would land green.
     - medium
     - CI synthesizes every release and compares each netlist with a
       committed hash, and ``make signoff`` compares each earlier release's
       final DEF with its committed hash.
     - ``make check-netlist-hashes`` in CI, ``make check-def-hashes`` in
       ``make signoff``, and ``make test-release-hashes``, which sees each
       fail on a changed byte and on a missing file
   * - P3
     - The clock check follows a clock gate only when its name starts with
       ``u_gate_``, so the SRAM pins behind port gates would drop out of the
       walk, and a pin at 370 ps would pass.
     - low
     - The walk follows every clock gate, reports the leaf gates with their
       arrivals, and judges every sink behind them.
     - ``make test-own-checks-lowpower``: an SRAM pin pushed past 350 ps
       behind its port gate, and the held flops pushed late
   * - P4
     - The gating probe cannot grow inside the locked bench, since the probe
       and its checker sit in the locked bench file and in release 3.1's
       locked bench patch.
     - low
     - Release 4.0 has a bench patch of its own (see P5).
     - the probe's damaged copies (``make test-lowpower-probe``)
   * - P5
     - The locked gating checker fails on the paired design. It requires
       the despread gate open at least 128 cycles between two chip ends,
       and after every even chip the paired design opens it for about 50,
       so the probe fails 32 times a frame on correct RTL.
     - medium
     - Release 4.0's bench patch changes only the gating checker and the
       probe: 128 cycles between the ends of chips 2k+1 and 2k+2, the gate
       open in the held load, and the port checks. The checker judges only
       with the probe built in, which no sign-off run does, so every check
       of the sign-off bench stays as it is.
     - the probe on release 4.0's RTL and its damaged copies
   * - P6
     - The second operand was neither timed nor counted. Adding the second
       chip inside the read-add-write loop puts a select, an XOR and an
       adder level on a loop with 93 ps of slack at SS, and registering it
       apart adds some 260 flops and takes utilization to about 72%.
     - medium
     - The pair sum is formed in the select stage into the addend
       register, widened to 27 bits, so the loop keeps its two-input add.
       Utilization lands near 71%, and release 4.0 states its own ceiling
       with its reason.
     - the despread loop's slack at SS in the before-and-after table, and
       the floorplan check with the stated ceiling
   * - P7
     - Dropping the held result on an abort breaks a kept update. In
       continuous mode a loopback reset can abort frame N+1 a few cycles
       after its first sample while frame N's chip 63 result is still
       coming, and the specification keeps that update. Cleared on the
       abort, chip 62 adds zero or the pass never starts.
     - medium
     - Pairing goes by chip_number bit 0 alone: an even result always loads
       the held register, an odd one always starts a pass, and nothing is
       cleared by an abort.
     - the bench's boundary runs, which abort the next frame at the end of
       a frame
   * - P8
     - The port gates' clock room was quoted from the wrong pin. 135 to
       153 ps is the despread gate's input, and its output is 45 to 50 ps
       later.
     - low
     - The budget is restated from release 3.1's clock report, and each
       port gate's input arrival is reported against it.
     - the clock check's leaf gate report
   * - P9
     - The held result's gate changes function. Held open, it reloads the
       held register every cycle and the tap words come out wrong, so a
       statement that a gate held open changes no function was wrong for
       it.
     - low
     - The held register loads through its own leaf gate as its load
       control, and that enable is timed and tested as functional.
     - the sign-off bench and mutants, and the probe's held-gate case

The review found the pair arithmetic sound (sums of sign-extended values
modulo 2^32, so the accumulators after chip 63 equal release 3.1's), as well
as the pass of chips 0 and 1 to a zero base, the interlock with the previous
frame's solve, frame_cycles, late chip results, a core reset in mid-pass, the
port gates' registered enables, the read data used only after a read, the
SRAM read slack at SS and the write-side hold at FF with the pins' arrival
kept. It did not check release 3.0's and 3.1's slacks and clock tree at the
new density, the tree builder with leaf gates, routed timing with the gates
in place, the mutant draw on the new RTL, or CI's time per step.

Answer register under a core reset
----------------------------------

After release 4.0 a read that meets a core reset was found answered done
with 0x0000. The register file, the ring node, the crossings in the sign-off
configurations and every reset that one clock domain applies to a value
that another domain takes were reviewed against the interface
specification's status codes and the specification's Resets table. Every
release is built from release 1.0's register file, so every release had the
fault, and every layout was built again with the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ring node takes the answer on the ring_clk edge at which its
       synchronized acknowledge reads 1, two to three ring_clk periods after
       the core raised it. A core reset inside that gap reset the answer
       register to 0 and done while the ring node still saw the
       acknowledge, so a read of BIN_SHIFT was answered done with 0x0000, a
       value the register never held. The crossing's reason in the sign-off
       configurations (the answer held until the request falls) was untrue
       under a core reset.
     - high
     - The answer register has no reset. It changes only in DECODE, which
       follows a request that the ring raised after taking the previous
       answer, so it holds until the request falls in every case. Status 11
       as the reset value was the other way. It leaves the answer's bits
       changing on a core_clk edge while the ring node may sample them, so
       it was not taken.
     - ``test=resets``, group core reset across a read: reads of BIN_SHIFT
       and STEP with core_rst_n swept across the acknowledge in 2.5 ns
       steps, every done answer checked (16 mismatches on the old register
       file, none on the new)
   * - R2
     - The other values that a reset of one domain clears while another
       domain may still take them were checked: the ring node's held
       address, data and direction, the FIFO's words, its Gray pointers, the
       arm and armed levels and the overflow toggle.
     - none
     - No change. The ring node never resets its held access, and the FIFO
       never resets its words. The pointers and the toggle are reset only
       while the other side is flushed, which lasts for the whole reset
       (at least 100 ns) and longer than the crossing.
     - ``test=lbreset`` and ``test=resets``, and the sign-off's crossings
       check
   * - R3
     - The new netlists moved the layouts, and the ECO stage's detailed
       route of releases 1.0 and 2.0 ended with markers at an SRAM pin
       edge. Release 2.0's short stopped extraction, and release 1.0's
       spacing markers would have reached sign-off.
     - medium
     - The ECO stage follows its detailed route with the main route's cure,
       the marked nets routed again alone (``flow/eco_markers.tcl``).
     - the router's report of the second route, and the sign-off's routing
       and drc checks of every release
   * - R4
     - Release 3.1's locked mapping names the nets of release 3.0's old
       synthesis, so it cannot join spares on the new layout.
     - medium
     - A mapping of its own for the new layout
       (``eco_stall/mapping_mended.txt``), each net found again from the
       RTL's registers and checked by evaluating its cone. The locked
       mapping stays, outside the build, for the layout before the mend.
     - the sign-off's equiv, frozen and goals checks of release 3.1, and
       ``make GRADE=compact check-spare-cells-stall``

