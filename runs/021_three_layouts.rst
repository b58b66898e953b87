021: clean-checkout rebuild and sign-off of both releases and the 1.25 GHz grade
================================================================================

Commit 06ff30d was cloned into an empty folder beside the locked files and
built with one command::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

``make signoff`` built release 1.0 from its frozen sources, release 1.1's
patched copy and its ECO on release 1.0's final database, and then, through
``make GRADE=1250 signoff``, the grade's copy of the sources, its synthesis
at 800 ps and its layout to GDS. It ran the whole sign-off of each
configuration and the project's own checks on each final layout, and for
the grade also the pin order comparison with release 1.1's final layout and
the four gate-only damaged copies with its bench at 799 ps. The target took
95 (5,689 s) minutes.

All three final DEFs are byte for byte those of the earlier runs: release
1.0 e6ea4bc3... (runs 011 and 012), release 1.1 9030f87d... (run 014) and
the grade ecf69ee4... (runs 018 and 020). The releases therefore rebuild
unchanged with the period-parameterized constraints, the routing hook and
the grade's build, and the figures of runs 011, 014 and 020 hold. The
grade's first route again left nine marked nets at the east tone SRAMs'
pin edge, which the hook routed again.

Results
-------

::

  SIGNOFF PASS ceibo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the run's figures with its configuration's row
in ``signoff.csv``. Every record check passed (16 of 16 for
each), the first for the grade since run 020 wrote its row. Release 1.1's
frozen check passed 7 of 7 and its goals 8 of 8, and the grade's frozen
check (ports, pins, pin order and outline against release 1.1's final
layout) 4 of 4 and its goals 3 of 3. The own checks passed on all three
layouts: clock targets, gating, SLVT, the final floorplan and scan check
(75 of 75 each), the scan shift through every chain and the four-state reset
run. The grade's pin order matched release 1.1's (1,288 signal pins), and
its bench failed each of the four gate-only damaged copies.

Not run here: CI, the hand-offs and the bad cases of the checks that need
the final layout, which runs 016 and 020 ran on the same layouts.
