031: release 4.0's first layout and sign-off
============================================

Run 031 built release 4.0's first layout in a clone of 3d500b7, whose flow
is that of 3e6ebd1: the RTL patch, the leaf gates moved up to a feed buffer
beside the despread gate after the tree builder, and the SRAM pins that
routing left marked moved level with their one cell::

  make GRADE=lowpower finish NUM_CORES=8
  signoff run signoff/ceibo_iqc_lowpower.toml --out build/signoff/ceibo_iqc_lowpower -j 6

The flow took 3 min 31 s and the sign-off 1,188 s. A first try of the same
sign-off in the main build was stopped, because a rebuild of the placement
removed the final files under it.

Result
------

Every check passed but the record, which had no row yet::

  SIGNOFF FAIL ceibo_iqc_lowpower (not signed off): 29 passed; failed: record

power_mw is 42.942 mW against the 45.5 mW goal (release 3.1: 53.238 mW),
and the census of the run (``make power-census RELEASE=4.0``) gives the
accumulator SRAMs 5.82 mW in place of 15.42 mW, each pin's clock now
toggling only with its port's accesses (0.190 for a tone write port, 0.095
for the leakage SRAM). Setup slack is +56.8 ps and hold +8.8 ps, frozen
ports, pins, pin order and outline match release 3.0, and the bench,
coverage (99.9% / 99.8%) and mutants (28 of 30, 17 of 20) pass.

Found
-----

* The held result's 468 flops came last, up to 332.9 ps at SS, and the skew
  over all core_clk flops was 79.4 ps against 80. Their tree spans the die's
  height, and the feed buffer and the leaf gate add about 50 ps ahead of it.
* Hold buffers rose to 5,581 (release 3.1: 4,643), with 690 on the SRAM
  write side (409) and 1,996 on scan inputs (1,597). The SRAM clock pins
  came level with the flops' mean, 18 ps later than in release 3.1.
* The floorplan check failed its ceiling of 72% at 72.3%, a ceiling that
  had been set without a derivation.

The flow of the first try had left three router markers at the tone3 SRAM's
rdata_out[16] to [18], whose loads stood on the pin's side but above the
pins; the routing hook of release 4.0 moves such a cell level with the pin,
and this run's route ended with none.
