007: clean-checkout rebuild and sign-off
========================================

We cloned commit eb93660 into an empty folder and ran ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4`` there, so that every stage from synthesis to
GDS, the ECO and the whole sign-off were rebuilt from committed files alone.
It took 26 minutes of wall time (105 minutes of CPU).

::

  PASS  slack        36 of 36 items passed, 284 s
  PASS  clocks       16 of 16 items passed, 857 s
  PASS  ir           2 of 2 items passed, 915 s
  PASS  drc          3 of 3 items passed, 1145 s
  PASS  gatesim      24 of 24 items passed, 1252 s
  PASS  mutants      2 of 2 items passed, 1435 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ceibo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout (clock targets at SS and
FF, gated share, SLVT share, floorplan of the final DEF, scan shift, reset
X-check). The record check compares the main figures with ``signoff.csv``,
written by run 006, and every figure came out the same: setup +10.9 ps at
SS, hold +9.6 ps at FF, 54,961 cells, IR drop 0.90%, 53.3 mW. The flow is
therefore repeatable with the thread counts pinned as the Makefile sets them.

The scan shift simulation of this run used the placed netlist, which the
``make signoff`` target then passed by default. It now passes the final
netlist instead, on which the simulation also passes (checked on run 006's
layout).
