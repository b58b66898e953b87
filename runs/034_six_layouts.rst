034: all six layouts from a clean checkout
==========================================

Run 034 cloned 45d668b into an empty folder and ran, with an empty HOME::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

It built the six layouts one after another in 25 minutes, then ran the
sign-offs in two streams side by side, and ended with exit 0 after 8,940 s
(2 h 29 min), beside the hand-off of run 035 and two CI runs::

  SIGNOFF PASS ceibo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc_compact-stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed against its row in ``signoff.csv``, release 4.0's
against run 033's. Every own check passed on all six layouts, and all 84
damaged cases of make signoff failed as expected, among them release 4.0's
four leaf gate cases, its probe's six copies and its four gate-only copies.
The final DEFs matched their committed hashes::

  release 1.0 def build/flow/results/asap7/ceibo_iqc/base/6_final.def: matches e6ea4bc3d589
  release 1.1 def build/flow/results/asap7/ceibo_iqc/clip/6_final.def: matches 9030f87d1f54
  release 2.0 def build/flow/results/asap7/ceibo_iqc/g1250/6_final.def: matches ecf69ee4832c
  release 3.0 def build/flow/results/asap7/ceibo_iqc/compact/6_final.def: matches accd8c3001dd
  release 3.1 def build/flow/results/asap7/ceibo_iqc/stall/6_final.def: matches 2c023c497be6
  release 4.0 def build/flow/results/asap7/ceibo_iqc/lowpower/6_final.def: matches d1c3440dd3b1

so releases 1.0 to 3.1 are byte for byte runs 011, 014, 018, 024 and 026,
and release 4.0 is run 033. The hash comparisons failed on each of their
four damaged inputs.

The commits after 45d668b do not change what make signoff builds or judges.
They make the placement check, which only CI runs, take a spare flop's tied
clock as a spare's (6c3c7a1), move release 4.0's gate-only copies from CI to
make signoff alone (7d89951), resolve release 4.0's hand-off SDCs in
OpenROAD (e2e24bf), and change comments and documents.
