035: release 4.0's hand-off
===========================

Run 035 wrote release 4.0's hand-off from run 033's layout and sign-off run
(final DEF sha256 d1c3440dd3b1..., SIGNOFF PASS), in a clone of 45d668b with
the change of c4868c2::

  make handoff RELEASE=4.0 THREADS=4
  make test-handoff-sdc test-handoff-spef test-clock-report test-pin-order RELEASE=4.0

The first try failed the SDC comparison at SS: every pt_in_* port's setup
and hold slack was 1.43 to 1.49 ps off the sign-off's, over the 1 ps
tolerance, and the budgets counted from u_passthru.stage2_data[357] where
the sign-off takes u_solve_control.solve_tap_data[60]. Both sessions count
the same 9,039 core_clk sinks. The router's timer, which resolved the SDCs,
gives the clock multiplexer's output a late slew of 50.95 ps where OpenSTA
gives 53.79 ps, so every core_clk arrival in func mode came 0.2 to 0.36 ps
earlier (mean 305.56 ps against 305.83 ps), enough to take another register
as nearest the mean. Release 3.1's writer takes other registers than the
sign-off as well, 0.26 to 0.84 ps off at the ports, within the tolerance.

Release 4.0's SDCs are now resolved in OpenROAD on the final DEF with the
sign-off's copies of the SEQ libraries (``HANDOFF_SDC_TIMER := openroad``),
and every other release stays on the router. The hand-off then took 23
minutes and passed every check:

=========================  =============================================
check                      result
=========================  =============================================
SDCs, func and shift at    every budget from the sign-off's register,
SS, TT and FF              0.00 ps largest difference at every port
constraint state           the same commands as the sign-off's SDC with
                           its procedures (3,817 in func, 3,873 in shift)
Liberty views              within 0.78 ps (SS), 0.40 ps (TT) and
                           0.31 ps (FF) of flat timing, tolerance 2 ps
parasitics, clock          pass; the clock reports list the eleven leaf
reports, pin order         gates
damaged cases              every one fails with its own message, the good
                           inputs are taken
=========================  =============================================

Against release 3.1's hand-off, the LEF and ``pin_order.csv`` are byte for
byte the same, and the SDCs differ only in the reference registers and the
layout named in their header. ``make handoff RELEASE=3.1``, run again in the
main build after the change (10 min 15 s, every check passing), gave all 15
delivered files of release 3.1 byte for byte as before. Releases 1.0 to 3.0
take the same path and were not run again.
