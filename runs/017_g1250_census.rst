017 to 019: the 1.25 GHz grade's first placement, census and first layout
=========================================================================

The grade is release 1.1's RTL synthesized at 800 ps and laid out on the
released floorplan with the released flow (``make GRADE=1250``). Run 017 took
commit 13d4c5f from synthesis to detailed routing, run 018 the same with the
routing fix of commit 724e72c to GDS, and run 019 rebuilt both releases from
a clean clone of 724e72c to show that the shared constraints and flow still
give their final DEFs byte for byte.

Census at the first placement
-----------------------------

Synthesis at 800 ps gave 46,691 cells (9,110 registers), 0.4 points of
utilization more than release 1.1's synthesis at 889 ps (area 9,424.9 um2
with the SRAMs, against 9,355.0). Placement took 40 s. The census below
counts setup endpoints at SS by class of path with ``scripts/timing_census.tcl``,
beside the same count on the released layouts. The placed figures use
placement estimates and ideal clocks, and release 1.1's use its final layout
with the sign-off's own SS extraction (run 016), timed once with its own SDC
and once with the grade's, which is how that layout would fare at 800 ps.

==========================================  ================  ================  ================  ================
class, worst setup slack at SS (ps) and     release 1.1,      release 1.1,      release 1.0,      grade, placed
endpoints below 0 / below +50 ps            final, 889 ps     final, 800 ps     placed, 800 ps    at 800 ps
==========================================  ================  ================  ================  ================
status read multiplexer to ring_rdata       +19.5, 0 / 3      -69.5, 9 / 16     +12.7, 0 / 3      none below +50
clip decode to the clip flops               +40.6, 0 / 8      -48.4, 9 / 9      not in 1.0        none below +50
solve lane multiplier (partial products)    +49.5, 0 / 2      -39.5, 83 / 156   -34.1, 29 / 125   none below +50
solve lane, other                           none below +50    -18.8, 16 / 209   -21.0, 13 / 136   +41.2, 0 / 2
correlator products and partial sums        none below +50    -30.0, 46 / 470   -63.1, 35 / 283   +35.3, 0 / 17
tap port rows behind tap_ready              +47.5, 0 / 2      +47.5, 0 / 2      -4.6, 1 / 94      +26.3, 0 / 78
solve control, ingress, registers, rest     none below +50    -26.8, 13 / 205   +1.7, 0 / 93      none below +50
all endpoints                               0 / 15            176 / 1,067       78 / 734          0 / 97
==========================================  ================  ================  ================  ================

The census reads the kit's views of the regional clock gates, which the
sign-off command times in its own way, so it is pessimistic on paths between
regions. On release 1.1 at 889 ps it gives the read multiplexer 14.4 ps less
than the sign-off's +33.9 ps, the clip decode 8.8 ps less than +49.4 ps and
the tap port rows 7.5 ps less than +55.0 ps, and agrees within 0.2 ps on the
multiplier, the correlator and the rest of the solve lane. Its counts are
therefore a safe list to work from, not sign-off figures.

At 800 ps release 1.1's layout would miss on 176 endpoints, led by the read
multiplexer that its ECO copied in (-69.5 ps), the clip decode (-48.4 ps) and
the multiplier (-39.5 ps), the classes that the specification names for the
grade. None of them is below +50 ps in the grade's placement, so synthesis at
800 ps closes them on its own, and the correlator's product sums went from
-63.1 ps (release 1.0's netlist placed at 800 ps) to +35.3 ps. The tap port
rows keep their 355 ps whatever the period, since their input delay moves
with it, and placement repair left them at +26.3 ps, against -4.6 ps in
release 1.0's placement (+47.5 ps once that layout was finished). No class
needed a fix at its cause before the clock tree, so run 017 went on with the
released flow unchanged.

Routing
-------

Run 017's global route ended with 5 overflowing gcell edges and +34.0 ps of
setup on the router's estimate. Detailed routing came down to 9 markers and
stopped at 25 after five rounds, all on M4 at the pin edge of the two east
tone SRAMs (x = 90.552 to 90.588 um)::

  violation type: Short
          srcs: net:_009375_ net:VDD
          bbox = (90.5520, 22.8000) - (90.5880, 22.8240) on Layer M4

These are nine nets to SRAM pins whose M4 wiring reached the macro's own
supply bar 48 nm inside its edge, the hazard of run 001. The ECO stage then
stopped at extraction (RCX-0577, 9 faults of the layout). The macros stand
where release 1.0's do and the same pins routed clean there, so nothing about
the floorplan had moved: the router had left a few knots that it did not
reopen. Routed again on their own, with every other net in place, the nine
nets came out clean in 3 s. Commit 724e72c does that in
``flow/route_markers.tcl`` after detailed routing, for any net that the
router's report names, and does nothing on a layout with no markers.

Run 018
-------

With the fix, the grade reached GDS in 2 min 11 s on 8 threads. The ECO
stage found nothing to repair in setup (+37.8 ps at the slow corner before
and after) and repaired shift-mode hold (-86.0 to +30.7 ps). The sign-off's
timing, logic and layout groups then all passed (``signoff run
signoff/ceibo_iqc_1250.toml --only timing,logic,layout``, 20 items)::

  figures: synth_cells=46685 die_area_um2=18348 core_area_um2=17759 cell_area_um2=8135.2 power_mw=58.089
           period_ns=0.8 setup_slack_ns=0.043079 hold_slack_ns=0.009542

On that run's SS extraction the census has no endpoint below 0 and seven
below +50 ps: five in the multiplier (worst +42.8 ps), one in the correlator
(+46.7 ps) and one tap port row (+45.6 ps). The project's own checks gave
324.2 ps of insertion, 56.8 ps of skew, the pass-through flops at 269.1 to
318.5 ps, all six gates within 120 to 180 ps, 98.0% of the core_clk flops
gated and 4.0% SLVT. The floorplan check failed on utilization, 61.4% against
the released ceiling of 61%, and the grade names its own ceiling of 62%, as
release 1.1 does, since its synthesis starts 0.4 points higher.

Run 019
-------

A clean clone of 724e72c ran ``make finish clip-finish NUM_CORES=6
THREADS=6`` (3 min 24 s). The shared SDCs now take the period from
``constraints/core_period.sdc`` and the flow has the routing hook, and both
final DEFs came out byte for byte those of runs 011 and 014 (sha256
e6ea4bc3... and 9030f87d...).

Not checked here: the grade's bench, coverage, mutants, gate simulation and
decks, which the grade's full sign-off runs.
