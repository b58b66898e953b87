027: five layouts from a clean checkout, release 3.1 before its bench
=====================================================================

Run 027 cloned commit 1e46958 beside the locked files, with an empty build
folder, and ran::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4

It took 7,230 s. Releases 1.0 to 3.0 were rebuilt and signed off as in run
025, and release 3.1's ECO ran on the rebuilt release 3.0 database. Every DEF
is byte for byte its earlier run's:

=======  =========================  ==========================  ============  ==========
release  sign-off name              verdict                     DEF sha256    as run
=======  =========================  ==========================  ============  ==========
1.0      ceibo_iqc                  SIGNOFF PASS, 29 passed     e6ea4bc3d589  011
1.1      ceibo_iqc-clip             SIGNOFF PASS, 30 passed     9030f87d1f54  014
2.0      ceibo_iqc_1250             SIGNOFF PASS, 30 passed     ecf69ee4832c  018
3.0      ceibo_iqc_compact          SIGNOFF PASS, 30 passed     accd8c3001dd  024
3.1      ceibo_iqc_compact-stall    SIGNOFF FAIL, 25 passed     2c023c497be6  026
=======  =========================  ==========================  ============  ==========

Every own check passed on all five layouts: the clock targets at SS and FF,
gated share, SLVT, the floorplan check, the spare check (release 3.1 with
its mapping, 13 of 13, and its 16 damaged layouts), the scan shift on every
chain, the four-state reset run (on release 3.1's final netlist too), and the
pin order of the grade and of both compact layouts against release 1.1, with
their damaged copies.

Release 3.1's sign-off failed its bench, coverage, mutants and gate
simulation, and its record check, which had no row yet. The commit had
release 3.1's RTL patch but not yet its bench patches, so the copy ran
release 1.1's bench, which does not know STATUS bit 11. Every failure is a
STATUS read with bit 11 set where release 1.1 expects it clear, which shows
that the bench's own streams hold the tap port::

  MISMATCH 22305.700 ns case single: final read 2: register 040 reads 0c00, expected 0400 (mask ffff)
  MISMATCH 21675.700 ns tap port skip: script line 40: register 040 reads 0a03, expected 0203 (mask ffff)

All other items passed, with run 026's figures: equivalence with the
resynthesized patched RTL, frozen (19 nets rerouted, no cell added, removed,
moved or resized), timing at every corner in both modes, layout and decks.
