030: five layouts from a clean checkout, with release 3.1's bench
=================================================================

Run 030 cloned commit 33e47d3 beside the locked files, with an empty build
folder, and ran::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

It took 11,624 s (3.2 hours, beside CI and the hand-offs below) and exited 0. Releases 1.0 to 3.0 were rebuilt and signed
off as in runs 025 and 027, and release 3.1's ECO ran on the rebuilt release
3.0 database. Every DEF is byte for byte its earlier run's:

=======  =========================  ==========================  ============  ==========
release  sign-off name              verdict                     DEF sha256    as run
=======  =========================  ==========================  ============  ==========
1.0      ceibo_iqc                  SIGNOFF PASS, 29 passed     e6ea4bc3d589  011
1.1      ceibo_iqc-clip             SIGNOFF PASS, 30 passed     9030f87d1f54  014
2.0      ceibo_iqc_1250             SIGNOFF PASS, 30 passed     ecf69ee4832c  018
3.0      ceibo_iqc_compact          SIGNOFF PASS, 30 passed     accd8c3001dd  024
3.1      ceibo_iqc_compact-stall    SIGNOFF PASS, 30 passed     2c023c497be6  026
=======  =========================  ==========================  ============  ==========

Release 3.1's sign-off passed its record check against the row that run 028
wrote, so it counts 30 items where run 028 counted 29. Every own check
passed on all five layouts: the clock targets at SS and FF, gated share,
SLVT, the floorplan check, the spare check on both compact layouts (release
3.1's with its mapping and, new here, release 3.0's connections: 14 items,
221,398 pins compared), the scan shift on every chain, the four-state reset
run, and the pin order of the grade and both compact layouts against
release 1.1. 54 damaged cases failed as expected: release 3.0's 12 and
release 3.1's 18 damaged spare layouts, the stall probe's seven damaged RTL
copies and the clip probe's one, the four gating copies on the grade's and
on release 3.1's patched RTL (``test-gating-stall``, in ``make signoff`` for
the first time), the grade's two alignment cases at 800 ps, and six damaged
pin orders.

A first clean run at a19805f (030a in the runs table) was stopped after 68
minutes, with releases 1.0 and 1.1 signed off (SIGNOFF PASS, 29 and 30
passed) and the clip probe passing, because the spare check, ``make
signoff`` and the Makefile's patched-copy and synthesis rules changed after
that commit; this run replaced it.

CI on a clean clone of 33e47d3 (``.ci/run`` with an empty HOME), beside this
run, passed 28 of 28 steps in 1,170 s (19.5 minutes).

Hand-offs of every release
--------------------------

From this run's build, ``make handoff`` for each release, at 33e47d3, each
exiting 0. The largest difference of the delivered SDCs from the sign-off's
at any port (tolerance 1 ps), and the Liberty views against flat timing
(tolerance 2 ps):

=======  =================================  ==========================================
release  SDCs, func / shift                 Liberty views
=======  =================================  ==========================================
1.0      0.40 / 0.00 ps (one SDC per mode)  tap_ready setup 7.02 ps pessimistic at SS,
                                            5.11 at TT, 4.66 at FF (listed); the rest
                                            within 0.73 ps
1.1      0.35 / 0.00 ps                     tap_ready setup 7.02, 5.04, 4.66 ps
                                            (listed); the rest within 0.73 ps
2.0      0.32 / 0.00 ps                     tap_ready setup 9.15, 6.12, 4.10 ps
                                            (listed)
3.0      SS 0.62 / 0.00, TT 0.17 / 0.00,    within 2 ps at every corner
         FF 0.17 / 0.88 ps
3.1      SS 0.62 / 0.00, TT 0.84 / 0.41,    within 2 ps at every corner; the three
         FF 0.26 / 0.05 ps                  views byte for byte run 029's
=======  =================================  ==========================================

Run 012 gave release 1.0's tap_ready arc as 7.06 ps at SS and 5.0 at TT,
with the router's extraction as the hand-off's SPEF at the time; with the
sign-off's own extraction, which the hand-off has delivered since, it is
7.02 ps on the same layout, so the pending row's 7.0 ps stands.
