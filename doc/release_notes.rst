Release notes
=============

Ceibo-IQC has six signed-off releases. Release 1.0 is the block itself,
release 1.1 adds the clip status to it as a functional ECO, release 2.0 is a
1.25 GHz speed grade of release 1.1, release 3.0 is a compact derivative of
release 1.1 with spare cells, release 3.1 adds the stall status to release
3.0 in metal alone, and release 4.0 is release 3.1's function at lower
power. Each release has its own sign-off configuration in ``signoff/``, and
``make signoff`` rebuilds all six from a clean checkout. The README's targets table holds the figures of each
release with the run and commit behind them, and the run records in
``runs/`` hold the reports.

Release 1.0
-----------

Release 1.0 (sign-off name ``ceibo_iqc``) is commit 9b9765a (run 012). Its
RTL freeze was declared at commit 5e35d4f (SOLVE_LANES is 1, 45,775
synthesized cells for 50,000 planned, an outline of 160.272 x 114.480 um).
Its testbench, model and bench cases are locked, and so is its RTL but the
register file, which is mended (see The register file's mend). Its layout
before the mend had run 011's figures (commit aedf383), and run 012 rebuilt
the same DEF from a clean checkout. Its layout now is run 037's.

The release closed the specification, the reference model, the RTL and its
testbench, constraints by mode, the flow to GDS with the planned trunk, scan
chains and ECO stage, the closure of the margins (runs 008 to 011) and the
hand-off views (``make handoff``).

Release 1.1
-----------

Release 1.1 (``ceibo_iqc-clip``) is commit 3ce93e5. It adds the clip status
to release 1.0. STATUS bit 10 tells software that a solve clipped a stepped
element's tap at its rail, STATUS_CLEAR bit 10 clears it, and CLIP_ADDR
(0x048) names the last word that clipped. Release 1.0 is frozen, so the
change is a functional ECO on its signed-off layout. The RTL, model, bench
cases and testbench changes are patches in ``eco/``, which ``make`` applies
to a copy under ``build/clip``. ``flow/eco_clip.tcl`` copies the patched
synthesis's cones of the changed registers into release 1.0's final database
and places, clocks, stitches, repairs and routes them once, and
``signoff/ceibo_iqc_clip.toml`` signs the result off with the same limits, a
frozen table and the ECO's own goals.

Before the register file's mend its figures were run 014's (commit
1bd5b9a, ``runs/013_clip_eco.rst``), and run 016 rebuilt both releases from
a clean checkout of 3ce93e5 (below). Its layout now is run 037's, an ECO on
release 1.0's mended layout with a plan of its own.

The ECO against the goals that its plan set before the run
(``signoff/ceibo_iqc_clip.toml``):

==============  ========  ========  ==========================================================
figure          run 014   run 037   goal of run 037
==============  ========  ========  ==========================================================
cells added     1,018     1,152     at most 1,192 (1,122 copied gates, 10 registers, at
                                    most 60 repair buffers)
cells removed   252       333       exactly the 333 gates that the change leaves dead
resized, moved  0, 0      0, 0      0, 0
nets rerouted   2,289     2,612     at most 2,650
==============  ========  ========  ==========================================================

The ten new flops are clocked 271.6 to 315.5 ps after the port at SS.

The release closed the clip status in the specification, the interface
specification and the model, its patches, the bench cases of both releases
(each checked against its own generator, ``make check-cases``), the patched
bench (twelve runs) with coverage and mutants above their bars, a probe build
in which a clear meets a clip in one core_clk cycle (``make
test-clip-probe``), the functional ECO with its plan, frozen check and
goals, and the sign-off of both releases. The hand-off of either release
(``make handoff``, ``make handoff RELEASE=1.1``) now takes the sign-off's own
extraction as the SPEF, checked to belong to the delivered layout.

Release 2.0, the 1.25 GHz grade
-------------------------------

Release 2.0 (``ceibo_iqc_1250``) is commit 06ff30d (run 021), and its
figures are those of the run 020 sign-off of the same layout (commit
e83944f, the layout of runs 018 and 021). The grade is release 1.1's RTL and
function implemented anew from synthesis to GDS at 800 ps, on the released
floorplan, with the same trunk, regions and clock targets and the pins in the
released positions on every edge. Its sources are release 1.1's patched
copy with one more patch of the bench (``grade_1250/``), built under
``build/g1250``. The shared constraints take the period from
``constraints/core_period.sdc``, and ``make GRADE=1250`` runs every stage for
the grade with its own SDCs (``constraints/ceibo_iqc_1250.*.sdc``), layout
settings (``flow/config_1250.mk``) and build folders. It is signed off by
``signoff/ceibo_iqc_1250.toml`` against its own locked limits, which also
compares its ports, pin shapes, pin order and outline with release 1.1's
final layout.

Synthesis at 800 ps closed every class of path that release 1.1's layout
would miss at that period (176 endpoints in the census, led by the read
multiplexer at about -55 ps), so the released flow needed one change for the
grade. A first route left nine shorts at two SRAM pin edges, and nets that
detailed routing leaves with markers are now routed again on their own (run
017, ``runs/017_g1250_census.rst``). No RTL change was needed. The grade's
bench runs at 799 ps and fails a reset case whose alignment search finds no
edge, which it does at exactly 800 ps (``make test-g1250-alignment``).

The release closed its specification section and review findings G1 to G3,
the bench patch and its alignment test, the SDCs, the first placement census
(run 017), the layout to GDS, its full sign-off (run 020), the project's own
checks on its layout with the pin order compared position for position with
release 1.1's (``make check-g1250-pin-order``, and its damaged copies in
``make test-g1250-pin-order``), its hand-off at 800 ps (``make handoff
RELEASE=2.0``) and the power report of both grades (``make power-report
RELEASE=2.0``).

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 (``ceibo_iqc_compact``) has its figures from run 024 at commit
3be06da (``runs/024_compact_signoff.rst``). It is release 1.1's synthesized
netlist, laid out anew at 889 ps in 151.200 x 108.000 um (16,329.6 um2, 11%
less than 18,347.9) for a smaller place in the chip, with the same six
SRAMs, clocks, modes and targets, and the pins of release 1.1 in the same
order on every edge at positions scaled to the new edges. ``make
GRADE=compact`` runs its stages with its own layout settings
(``flow/config_compact.mk``, ``flow/geometry_compact.tcl``) and build
folders, and ``signoff/ceibo_iqc_compact.toml`` signs it off against its own
locked limits, comparing its ports and pin order with release 1.1's final
layout. The specification's section Compact derivative derives the outline,
the 59.3% starting utilization, the strip widths and the spare cells, and the
design review lists findings C1 to C5 with what covers each.

What the derivative needed, each found at placement, global route or
sign-off (runs 022 to 024):

* strip widths from release 1.1's cell area in each strip at 70% density,
  and a placement density of 0.70, since the released widths would have made
  the solve strip 92% dense;
* a pin step of its own that walks release 1.1's pins edge by edge in order
  onto the nearest free track of the same layer (``flow/pins_compact.tcl``);
* 58 spare cell groups of 14 cells on a 14 um grid, 1.01% of the rows, tied
  low and off the clock and scan nets (``flow/spare_cells.tcl``, checked by
  ``scripts/check_spare_cells.tcl``);
* the tap port rows' 136 OA332 enable multiplexers written as an OR2 after
  an OA221, which closes the Liberty view check on tap_ready at its cause.
  The views now match flat timing within 0.3 ps, where releases 1.0 to 2.0
  are 7.0 to 9.2 ps off;
* two flow fixes that leave the released layouts byte for byte as they
  were. The post-CTS step legalizes a fixed trunk cell that repair upsized
  into a fixed neighbour, and the ECO stage moves a cell that alone drives a
  marked SRAM pin from the far side of the macro to the pin's side.

The release closed its specification section and review findings C1 to C5,
its layout settings, pin step and spare cell stage, the first placement
record (run 022), the layout to GDS with its ECO stage, its full sign-off
(run 024), the project's own checks on its layout with the spare cells
counted and spread (``make GRADE=compact check-spare-cells``, with eleven
damaged layouts in ``test-check-spare-cells``) and the pin order compared
edge by edge with release 1.1's (``make check-compact-pin-order`` and its
six damaged copies in ``test-compact-pin-order``), its hand-off (``make
handoff RELEASE=3.0``), whose Liberty views pass the view check that releases
1.0 to 2.0 miss, and its power report (``make power-report RELEASE=3.0``).

Release 3.1, STATUS.stall as a metal-only ECO
---------------------------------------------

Release 3.1 (``ceibo_iqc_compact-stall``) adds STATUS bit 11, the sticky
stall bit and its clear, to release 3.0 by changing metal alone. Its patches
of the RTL, model, cases and bench (``eco_stall/``) go on top of release
1.1's in a copy of the sources under build/stall, whose resynthesized RTL is
the sign-off's files.synth. The ECO stage (``eco_stall/eco.tcl``, ``make
GRADE=compact stall-finish``) reads release 3.0's final database, connects
eight spare cells and two pins of other cells as the committed mapping says,
stitches the two flops into a chain and routes only the 19 changed nets. On
release 3.0's mended layout the mapping is ``eco_stall/mapping_mended.txt``
(groups g007 and g014, chain 4); before the mend it was
``eco_stall/mapping.txt`` (groups g006 and g007, chain 2). No cell is added, removed,
moved or resized, and the fill stays. The specification's section Metal-only
ECO (release 3.1) gives the gates, reused nets, distances, clock and scan
connections, and the design review findings M1 to M4.

What the ECO needed (runs 026 and 027, and on the mended layout run 036):

* the set term from a leaf of the load enable's tree after a buffer, with a
  spare inverter for the polarity (net5012 before the mend, net9871 after
  it), since a load nearer the port cost tap_ready's worst path setup or
  left too little hold;
* the spare check with the ECO's list of used spares, which checks their
  wiring against the mapping and judges ties, outputs, scan pins and clock
  reach on the unused ones, and holds every other pin to its net in release
  3.0 (``make GRADE=compact check-spare-cells-stall``, with 18 damaged
  layouts);
* the hand-off's SDCs written per mode and corner, which closed release
  3.0's listed miss ``compact_handoff_sdc`` for releases 3.0 and 3.1.

Its sign-off configuration (``signoff/ceibo_iqc_compact_stall.toml``)
includes the compact derivative's locked limits, keeps release 3.0's base
layers, ports, pins, pin order and outline, and sets the ECO's goals before
the run: no cell added, removed, moved or resized and at most 19 nets
rerouted. M1 is not kept, because every changed pin gets a new M1 to M2 via.

Release 3.1 was signed off by run 028 at 19660e9 (SIGNOFF PASS, 29 passed,
with its record row) and again at 5e15de5, and rebuilt with the other four
from a clean checkout by run 030 at 33e47d3 (SIGNOFF PASS, 30 passed with
the record check). On release 3.0's mended layout it was signed off by run
037 (SIGNOFF PASS, 29 passed, with its record rows). Its hand-off (``make handoff RELEASE=3.1``, run 029)
passes every check; the integration notes, section Metal-only change, say
what the neighbours see change: one STATUS bit and its clear, one more pin
in tap_ready's cone, and two flops more in scan chain 2, with the pins, LEF,
port budgets and clock targets as in release 3.0.

Release 4.0, the low-power release
----------------------------------

Release 4.0 (``ceibo_iqc_lowpower``) is release 3.1's function implemented
anew in release 3.0's outline, pins and floorplan, with the power at the
workload cut from release 3.1's 53.083 mW (run 037) to 43.558 mW (run 040)
against a goal of 45.5 mW. Its
RTL patch (``lowpower/rtl.patch``) goes on top of release 3.1's patches in a
copy of the sources under build/lowpower. It gives each accumulator SRAM
port a clock gate enabled by the port's registered enable, and adds two
chips per despread pass, the even chip's result held behind a leaf gate of
its own, which halves the accumulator SRAM accesses. Its bench patch
(``lowpower/tb.patch``) changes only the gating checker and the probe, and
the sign-off's bench, model and cases are release 3.1's. The specification's
section Low-power release (release 4.0) gives the census, the design and the
table against release 3.1, and the design review findings P1 to P9.

Its layout (``make GRADE=lowpower``, ``flow/config_lowpower.mk``) takes
release 3.0's floorplan, strips, spare groups, pin step and grid, with four
hooks of its own:

* after the floorplan, ahead of release 3.0's hook, each tap port row's
  OA332 enable multiplexer whose OR groups take copies of the enable through
  the floorplan repair's buffers or inverter pairs is moved onto one enable
  net, so that release 3.0's hook splits all 135 into an OR2 and an OA221
  (it kept 40), and copies left without a load are removed
  (``flow/floorplan_lowpower.tcl``, a23694e, run 040);
* after the tree builder, the eleven leaf gates move up to the despread
  gate: the port gates beside their SRAMs through a feed buffer, at drives
  that put the SRAM clock pins ahead of the region's mean as in release 3.1,
  and the held result's gate beside the despread gate on a stub
  (``flow/post_cts_lowpower.tcl``, run 032);
* the scan chains are stitched gate by gate, which takes the hold buffers on
  scan inputs from 1,597 in release 3.1 to 177 (``flow/scan_stitch_lowpower.tcl``);
* an SRAM pin still marked after routing has its one cell moved level with
  the pin (``flow/route_markers_lowpower.tcl``).

Its sign-off configuration (``signoff/ceibo_iqc_lowpower.toml``) includes
the locked limits and keeps release 3.0's ports, pins, pin order and
outline. Release 4.0 was signed off by run 033 (SIGNOFF PASS, 29 passed, with
its record row), with every own check passing on its layout, and rebuilt
with the other five from a clean checkout by run 034 (SIGNOFF PASS, 30
passed with the record check). Its hand-off (``make handoff RELEASE=4.0``,
run 035) passed every check. Run 037 rebuilt it on the mended register
file, and run 039's hand-off of that layout gave tap_ready's setup arc in
the Liberty views 8.7 ps pessimistic at SS, behind one of the 40 tap port
multiplexers that release 3.0's hook had kept. With them split too
(a23694e), run 040 rebuilt it from a clean checkout with release 3.0
(``make GRADE=lowpower signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29
passed, its record rows written anew, every step of the target passing), and
its hand-off of that layout passes every check, the Liberty views among
them. The project's
clock check now follows every clock gate and judges the sinks behind leaf
gates, with four damaged layouts of its own (``make
test-own-checks-lowpower``), and the probe runs on release 4.0's RTL and six
damaged copies (``make test-lowpower-probe``).

The register file's mend
------------------------

Every release is built from release 1.0's register file, and until
35791a0 its answer register reset to 0 and done on a core reset while the
ring node could still take it, so a read that met a core reset could be
answered done with 0x0000 (design review finding R1). The answer register
now has no reset, which is a change of ``rtl/iqc_regs.sv`` itself, so every
release carries it through its own patches, and the bench's resets run
checks every done answer of reads swept across a core reset. The interface
is unchanged but for that case: such a read is now answered not ready, or
done with the value from before the reset.

Every layout was built again from the mended sources (run 036 for the
trials, run 037 from a clean checkout), and every release's figures are now
run 037's (README, section Targets). The runs named in the sections above
describe each release's layout before the mend. What that took:

* the ECO stage follows its detailed route with the main route's re-route of
  marked nets (``flow/eco_markers.tcl``), which releases 1.0 and 2.0 needed
  at an SRAM pin edge;
* release 1.1's plan, exception list and goals, regenerated from the new
  release 1.0 before its ECO ran: at most 1,192 cells added, exactly 333
  removed, at most 2,650 nets rerouted;
* release 3.1's mapping on the new release 3.0 (``eco_stall/mapping_mended.txt``),
  eight spares of groups g007 and g014 on 19 nets, as the specification's
  section Metal-only ECO (release 3.1) describes;
* the release hashes of every netlist and final DEF, recorded again.

The locked ``eco_stall/mapping.txt`` is release 3.1's mapping on release
3.0's layout before the mend. The build no longer reads it, and it runs at
da4e11e, where ``make GRADE=compact stall-finish`` rebuilds run 026's
layout.

Clean rebuilds
--------------

Each of these runs cloned a commit into an empty folder and rebuilt every
stage there from committed files alone, with ``make signoff`` (run 019 with
``make finish clip-finish``).

=====  ================  ==========================================  ==================
run    commit            result                                      time
=====  ================  ==========================================  ==================
007    eb93660           release 1.0 before the closure, SIGNOFF     26 minutes
                         PASS (29 passed), every figure as run
                         006's
012    9b9765a           release 1.0, SIGNOFF PASS (29 passed), DEF  1,680 s, and 254 s
                         as run 011's, with ``make handoff``         for the hand-off
016    3ce93e5           releases 1.0 and 1.1, SIGNOFF PASS (29 and  52 minutes, 62 with
                         30 passed), DEFs as runs 011 and 014, both  the hand-offs and
                         hand-offs and the bad cases                 the bad cases
019    724e72c           releases 1.0 and 1.1 to GDS (``make finish  3 min 24 s
                         clip-finish``), DEFs as runs 011 and 014
021    06ff30d           releases 1.0, 1.1 and 2.0, SIGNOFF PASS     95 minutes
                         (29, 30 and 30 passed), DEFs as runs 011,   (5,689 s)
                         014 and 018
025    a42ac98, feb7e96  all four releases, SIGNOFF PASS (29, 30,    6,267 s, and
                         30 and 30 passed), DEFs as runs 011, 014,   1,780 s for the
                         018 and 024                                 derivative again
027    1e46958           all five layouts, SIGNOFF PASS for 1.0 to   7,230 s
                         3.0, release 3.1 FAIL on release 1.1's
                         bench only, DEFs as runs 011, 014, 018,
                         024 and 026
030    33e47d3           all five layouts, SIGNOFF PASS (29, 30,     11,624 s, beside CI
                         30, 30 and 30 passed), DEFs as runs 011,    and the hand-offs
                         014, 018, 024 and 026, every own check and
                         damaged case, and every release's hand-off
034    45d668b           all six layouts, SIGNOFF PASS (29, 30, 30,  8,940 s, with the
                         30, 30 and 30 passed), every DEF matching   sign-offs in two
                         its hash (runs 011, 014, 018, 024, 026 and  streams, beside CI
                         033), every own check and damaged case      and a hand-off
037    fec897b           all six layouts from the mended register    26 minutes to GDS,
                         file, SIGNOFF PASS (28, 29, 29, 29, 29 and  2 h 27 min of
                         29 passed) with the record rows written,    sign-offs beside CI
                         every DEF matching its hash, every own      and the hand-offs;
                         check but release 1.0's floorplan ceiling   stopped in its last
                         (passed once restated)                      tests
=====  ================  ==========================================  ==================

In run 016 every own check passed on both layouts and both hand-offs were
written. signoff/pending then held one row, the Liberty view check
(``handoff_models``). tb/pending is not in the repository, since
signoff/pending is the project's one list.

Run 021 signed off all three layouts with the grade's record check and every
own check passing on the three (``runs/021_three_layouts.rst``). Its DEFs
show that the releases are unchanged by the shared constraints and flow that
the grade needed.

Run 025 rebuilt release 1.0, release 1.1, the grade and the derivative, with
every own check passing on each. The derivative's part first failed because
nothing built its design description in a clean checkout. Commit feb7e96
makes its ``signoff`` target build it, and ``make GRADE=compact signoff`` in
the same clone at feb7e96 gave SIGNOFF PASS ceibo_iqc_compact (30 passed,
the record 16 of 16 against run 024) with every own check, on a DEF byte for
byte run 024's (``runs/025_four_layouts.rst``).

CI and sign-off
---------------

``make ci`` makes the patched copies of releases 1.1, 2.0, 3.1 and 4.0
first, then runs the rest in three lanes side by side, each lane's steps one
after another with a log of its own under build/ci:

* the benches of releases 1.0 to 3.1: release 1.0's and 1.1's benches with
  the gating probe on the RTL and on four damaged copies (``make
  test-gating``, ``make test-gating-clip``), the grade's bench through the
  sign-off command at 799 ps, release 3.1's bench, coverage and mutants
  through the sign-off command, and both sets of bench cases against their
  generator and model;
* release 4.0's probe on the RTL and six damaged copies (``make
  test-lowpower-probe``);
* release 4.0's bench, coverage and mutants through the sign-off command,
  every release's synthesis, each netlist against its hash in
  ``signoff/release_hashes.txt`` with a changed and a missing netlist that
  must fail (``make check-netlist-hashes test-netlist-hashes``), the proofs
  of releases 1.1, 3.1 and 4.0's patched synthesis against their patched
  RTL, the bad cases of the four-state reset run, and release 4.0's layout
  through detailed placement with the placement and floorplan checks and
  their bad cases, equivalence of the placed netlist, the scan shift through
  every chain and its bad cases, and the pin order against release 1.1.

The layouts of releases 1.0 to 3.1 left CI with release 4.0. Their layout
inputs are locked, their synthesis runs in CI against a committed hash, and
``make signoff`` compares each final DEF with its committed hash (``make
check-def-hashes test-release-hashes``), so a change of the Makefile, the
tool include, design.json or the patched-copy script that moves an earlier
release is seen either way.

``make signoff`` builds every layout from a clean checkout to GDS first, one
after another: release 1.0 with its own ECO stage, release 1.1's ECO on
release 1.0's final database, the 1.25 GHz grade, the compact derivative,
release 3.1's metal-only ECO on the derivative's final database, and release
4.0. The sign-offs then run in two streams side by side, releases 1.0, 1.1
and 2.0 in one and releases 3.0, 3.1 and 4.0 in the other, each with a log
under build/signoff/streams. Each runs the sign-off command in full and the
project's own checks on its layout, with the grade's pin order compared with
release 1.1's position for position, the derivative's, release 3.1's and
release 4.0's edge by edge in order, and release 4.0's with release 3.0's
position for position, after checking that the derivative's committed
excerpt of release 1.1's pins (``flow/reference_pins_compact.def``) matches
the rebuilt layout. The spare check runs on the three compact layouts with
its damaged layouts, on release 3.1's with its mapping and release 3.0's
connections. It also runs release 1.0's bench, coverage and mutants through
the sign-off command, its early sign-off on the placed DEF and its
four-state reset run; release 1.1's clip probe (``make test-clip-probe``);
release 3.1's stall probe with its seven damaged copies and the gating
probe's four damaged copies on its patched RTL; the grade's coverage and
mutants, its alignment test at 800 and 799 ps and its four gate-only damaged
copies at 799 ps; and release 4.0's leaf gate cases, probe and its four
gate-only damaged copies (``make test-gating-lowpower``, 1,004 s beside
``make signoff``, which CI runs on releases 1.0 and 1.1's RTL). Last it
compares every release's final DEF with its hash.

These tests left CI for its time, which aims at about 20 minutes on a clean
clone. Release 1.0's bench, coverage and mutants, its early sign-off and its
four-state reset run were in CI until the grade's steps took it to 24
minutes (1,442 s on a clean clone of 75256a6, where the grade's bench step
also failed, 26 of 27 steps passing, because it did not build the grade's
copy of the sources first). When release 3.1's bench, coverage and mutants
joined CI, release 1.1's run of the same through the sign-off command
(350 s), which its full sign-off in ``make signoff`` repeats, and its clip
probe (279 s) moved to ``make signoff``.

==========  ======================  ===========  ================================
commit      time                    steps        notes
==========  ======================  ===========  ================================
75256a6     1,442 s (24 minutes)    26 of 27     the grade's bench step failed
f9bd11b     1,299 s (21.7 minutes)  24 of 24     nothing else running
06ff30d     1,157 s (19 minutes)    23 of 23     nothing else running
a42ac98     1,211 s                 27 of 27     beside a running ``make signoff``
af4e27c     1,042 s (17.4 minutes)  26 of 26     beside the derivative's sign-off
                                                 of run 025
19660e9     1,148 s (19.1 minutes)  28 of 28     release 3.1's steps in, after
                                                 the move
5e15de5     1,010 s (16.8 minutes)  28 of 28
27de0fd     940 s (15.7 minutes)    28 of 28
45d668b     2,279 s (38 minutes)    33 of 34     three lanes, release 4.0's
                                                 placement check failed on its
                                                 spare flops; beside make
                                                 signoff
7d89951     1,428 s (23.8 minutes)  33 of 33     gate-only copies moved out;
                                                 beside make signoff
300b13c     893 s (14.9 minutes)    33 of 33     its first 10 minutes beside the
                                                 end of make signoff
7866937     802 s (13.4 minutes)    33 of 33     nothing else running
997eed8     about 1,520 s           33 of 33     release 4.0 with every tap port
                                                 multiplexer split; beside a
                                                 power census and two timing
                                                 sessions
==========  ======================  ===========  ================================

With those three moved, CI passed at f9bd11b in 1,299 s, of which the
grade's damaged copies took 205 s, so they moved too. The compact
derivative's four steps took 69 s, and after a42ac98 the grade's alignment
test (135 s) moved to the grade's part of ``make signoff``. Release 3.1's
four steps joined CI at 19660e9, with the move of release 1.1's bench run
and clip probe described above. With release 4.0, CI runs in three lanes and
drops the layouts of releases 1.0 to 3.1. At 45d668b release 4.0's probe
(969 s) and its gate-only copies (1,004 s) ran one after the other in one
lane beside make signoff, and the placement check failed on release 4.0's
tied spare flops, which release 3.0's CI had never run the check on. Commit
6c3c7a1 mends the check, and 7d89951 gives the probe a lane of its own and
leaves the gate-only copies to make signoff.

Power at the workload
---------------------

Power at the workload at TT, from each sign-off's own per-instance figures
(``make power-report RELEASE=...``, runs 016, 020 and 024), in mW, with the
sign-off's wire length. The SRAMs' rows hold their Liberty power plus the
power that the limits state for them, 19.0 mW at 1.125 GHz and 21.5 mW at
1.25 GHz. Clock power is the clock network plus the registers' internal
power, which is mostly their clock pins'.

============================  ===========  ===========  ===========
class                         release 1.1  release 2.0  release 3.0
============================  ===========  ===========  ===========
clock network                 2.61         3.06         2.74
registers                     7.97         8.63         8.01
SRAMs                         34.64        37.40        34.65
logic                         8.41         9.00         7.84
total                         53.62        58.09        53.23
clock power                   9.58         10.64        9.71
leakage                       0.80         0.81         0.80
wire length, mm               342.6        329.1        317.5
============================  ===========  ===========  ===========

The compact derivative has 7.3% less wire than release 1.1 and 0.57 mW less
switching in its logic, and its clock network takes 0.13 mW more, with 416
tree buffers below the trunk against release 1.1's 357 for the same 8,557
core_clk sinks. Its SLVT cells, 2.8% of the cells, all come from the
layout's timing repair, as in the other layouts. In the grade the workload
takes the same 57.5 us as at 1.125 GHz, so the clock network draws about 11%
more for the faster core_clk and the rest of its 17% rise comes from 110
more tree buffers. Leakage rises by 1.2%, nearly all of it in the 599 extra
SLVT cells. SLVT cells hold 2.7% of the grade's leakage (1.8% in releases
1.1 and 3.0), since the SRAMs' views give 0.77 mW of the 0.81.

Weaknesses
----------

Each of these passes but is worth knowing. The listed miss has its
row in signoff/pending, so its check reports it open, and fails again if
the row is removed while the miss stands, or kept once the check passes.

Listed misses:

* The Liberty view check fails on tap_ready's setup arc (``handoff_models``),
  which the views of releases 1.0 to 2.0 give 8.9 ps pessimistic at SS
  (6.0 at TT, 4.6 at FF) against OpenSTA's flat timing, against a tolerance
  of 2 ps (run 039). The difference lies in the tap port rows' OA332x1 enable
  multiplexers, whose A1 arc, with conditions on its side inputs, the
  router's timer, the views' writer, times about 10 ps slower than OpenSTA
  (runs 012 and 016 on releases 1.0 and 1.1; traced again on release 4.0's layout of run 037:
  74.4 against 63.6 ps on the worst path at SS). Releases 3.0, 3.1 and 4.0
  split every one of those multiplexers after the floorplan into an OR2 and
  an OA221 and pass (release 4.0 since a23694e, run 040). Releases 1.0 to
  2.0 take their floorplan hook from the specification's flow configuration
  (``flow/config.mk``, ``flow/config_1250.mk``), which the sign-off's lock
  check holds as it is, so the split is not theirs. OpenSTA's own model
  writer was tried and is 15 to 34 ps optimistic on output hold arcs, so the
  router's views are delivered (runs 012 and 029, ``doc/integration.rst``).

Every release's SDCs are delivered one per mode and corner and resolved in
OpenROAD, and match the sign-off within 0.00 ps at every port (run 039).
One SDC per mode for all corners was 1.27 ps off the sign-off's at SS on
release 3.0 (run 024) and 1.02 ps on release 1.0's new layout.

Release 4.0:

* Its hold buffers are 4,084 and draw 1.269 mW (run 040, ``make
  power-census RELEASE=4.0``). The pass-through stage 1 row carries 2,197
  of them, BUFx4 and BUFx2 (1.136 mW), since the stage-1 flops' late
  arrival grows against the pt_in_* reference with the later tree. A
  stage-1 branch of its own would make 1,401 of them removable by the
  census's estimate, and was not built. In run 033's layout they were
  3,625 (1,706 on stage 1), against release 3.1's 4,643 (1,510).
* Its tree is about 11 ps later than release 3.1's (mean late arrival
  318.4 ps at SS against 307.5 ps, latest sink 333.6 ps, 16.4 ps under the
  350 ps limit, skew 65.4 ps; runs 040 and 037), because the despread
  region carries the leaf gates' feed and the held gate's stub on its gate's
  output and the balance brings the other regions to it.
* tap_ready's worst path, to the read pointer, keeps 30.5 ps at SS and is
  release 4.0's worst setup path (run 040). It passes two of the flow's hold
  buffers (69 ps at SS); in run 037's layout it kept 57.3 ps.
* Its despread gate is open in 32.8% of the workload's cycles, not the 24.6%
  estimated, since the chip-end window after every even chip still opens it
  for about 50 cycles for the held load.
* Mutant 106 of its draw (``u_ingress.fifo_empty`` stuck at 0 in the sample
  multiplexer's condition) was proved equivalent in release 3.1's draw on the
  same source, and here its proof did not finish, so it counts as a survivor.
  The other four survivors only open a regional gate, which ``make
  test-gating-lowpower`` covers.
* The probe's copies were built in groups to share the machine. Three of
  them were last run on an earlier version of the bench patch that reported
  only the first cycle's mismatches; ``make signoff`` runs all six on the
  committed patch.

Release 3.1:

* The spare check could not tell which nets the ECO created, so a pin of a
  cell other than a spare that joined an ECO net beyond the mapping went
  unseen by it. It now compares every pin that the mapping does not list
  (221,398 on the layout) with its net in release 3.0's final database, and
  fails on any pin that moved, appeared or went (the item ``connections``;
  damaged layouts ``other_pin_on_eco_net``, a flop's scan input moved onto
  the sticky bit's net, and ``base_missing``). Mended after run 029.
* Its sign-off's mutant draw has none in the stall logic. The stall probe's
  seven damaged RTL copies cover that logic instead (``make
  test-stall-probe``), and each fails with its own message.

Release 3.0:

* Its global route ends with 2 gcell edges one track over the adjusted
  capacity on M6 at the west tone column's pin edge, with free tracks there,
  after four tries (run 022). About a third of that column's SRAM pin nets
  reach logic west of the column, as in release 1.1, and cross it on M6, the
  only horizontal layer over it. Detailed routing ends clean.
* Its spare check judges every clock region by the distance from its
  farthest flop to a group (at most 17.5 um, 14.0 um on the layout). By the
  majority of the nearest flops the ungated region, spread in rows along two
  edges, holds only one group and ingress one.
* Its earliest regional gate (despread) is clocked at 129.4 ps at SS, 9.4 ps
  above the 120 ps floor (release 1.1: 14.8 ps). The ECO stage's pad, which
  aims the gates at 151 ps late, would have put the latest gate at 178.0 ps
  and was taken out again.
* Its shift hold at FF keeps 6.5 ps, the least of the five layouts (release
  3.1 keeps the same). Its placement census had 10 solve lane endpoints
  below 0 from one badly placed flop, which repair after the clock tree took
  back (run 024).
* Its mutants are release 1.1's, with the same four gate-only survivors,
  which ``make test-gating-clip`` covers on the same RTL.

Release 2.0:

* The grade's floorplan check has a utilization ceiling of 62%, as release
  1.1's does. Synthesis at 800 ps starts 0.4 points above the 1.125 GHz
  grade, and the final layout is at 61.4%.
* The grade's mutants are release 1.1's. The same four gate-only mutations
  survive its sign-off (2 and 4 of thirty, 94 and 99 of twenty), and ``make
  test-gating-g1250`` shows that its bench at 799 ps, with the gating probe,
  fails each of the four damaged copies.
* The testbench's gating probe counts a chip as 288 core_clk cycles, which is
  320 at 799 ps. That makes the probe's window after a frame stricter, not
  looser, and no run of the grade hits it. The locked bench is left as it is.
* The grade's lb_clk insertion is 139.7 ps at SS (118.1 ps in the releases),
  below the specification's 150 ps but closer to it.

Releases 1.0 and 1.1:

* Figures that touch the SRAMs rest on their typical-only views and are
  estimates (timing through them, power and IR drop).
* The ECO costs release 1.0's setup margin at SS 15.6 ps (+49.5 to
  +33.9 ps), and the copied read multiplexer is the worst path. Its cones are
  placed beside their loads with every cell of release 1.0 locked, and the
  flops of release 1.0 that now also drive them keep their size (run 014; a
  third try in run 015 with LVT on those flops came out worse).
* The floorplan check's utilization ceiling is 62% for both releases; the
  final layouts are at 61.0% (release 1.0) and 61.4% (release 1.1).
* Four mutants of each release's draw survive (release 1.1: 2 and 4 of
  thirty, 94 and 99 of twenty in control logic). Each only opens a regional
  gate when the specification says it is closed, and no port shows it. The
  sign-off's bench may not look inside the block, so the bench reads the
  gate enables only in its own builds, where ``make test-gating`` and ``make
  test-gating-clip`` show that it fails each of the four, on release 1.0's
  RTL and on release 1.1's patched RTL.
* Hold keeps 6.8 ps in shift at FF and 9.5 ps in func at FF, against 0.
