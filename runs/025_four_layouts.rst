025: four layouts from a clean checkout
=======================================

Run 025 cloned commit a42ac98 into an empty folder beside the locked files
and ran::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

It rebuilt releases 1.0 and 1.1, the 1.25 GHz grade and the compact
derivative from the RTL to GDS and signed them off one after the other, in
6,267 s, with CI running beside it for its first 20 minutes.

=======================  ===========================================  ==================
layout                   sign-off                                     final DEF sha256
=======================  ===========================================  ==================
release 1.0              SIGNOFF PASS ceibo_iqc, 29 passed            e6ea4bc3d589...
release 1.1              SIGNOFF PASS ceibo_iqc-clip, 30 passed       9030f87d1f54...
release 2.0 (1.25 GHz)   SIGNOFF PASS ceibo_iqc_1250, 30 passed       ecf69ee4832c...
release 3.0 (compact)    SIGNOFF PASS ceibo_iqc_compact, 30 passed    accd8c3001dd...
=======================  ===========================================  ==================

The first three DEFs are byte for byte those of runs 011, 014 and 018, so
the shared flow changes of the derivative (the geometry override, the scan
stitch's and post-CTS step's handling of spares and fixed cells, the ECO
stage's pin-side move) leave the released layouts as they were, and the
derivative's DEF is run 024's. Every own check passed on the first three
layouts, release 1.1's ECO plan matched its committed exceptions, the grade's
pin order matched release 1.1's position for position and its four gate-only
damaged copies failed as expected, and the committed excerpt of release
1.1's pins matched the rebuilt layout.

The derivative's part failed at first, and not on the layout: its sign-off
found no ``build/compact/design.json`` (every item failed to start), and so
did its four-state reset run. In the working copy the file had been made by
hand; in a clean checkout nothing asked for it, because the derivative's
synthesis is release 1.1's and does not depend on it. Commit feb7e96 makes
the derivative's ``signoff`` target build it first, and ``make GRADE=compact
signoff`` then ran again in the same clone at feb7e96, whose other changes
since a42ac98 touch no input of the layout::

  make GRADE=compact signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

  SIGNOFF PASS ceibo_iqc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 1,780 s, with CI beside it for its first 17 minutes. The record
check passed 16 of 16 against run 024's row, every own check passed (clock
targets at SS and FF, gating, Vt, floorplan, spare cells, scan shift and the
four-state reset run), the pin order matched release 1.1's edge by edge with
all six damaged copies failing, and all eleven damaged layouts of the spare
check failed as expected.

