039: the hand-offs of the six new layouts
=========================================

Run 039 ran ``make handoff`` for every release in run 037's build, on its
layouts and sign-off runs, beside the last hours of run 037. The first try
of release 1.0 (the Makefile of fec897b, one SDC per mode for all corners,
resolved in the router) failed the SDC check::

  FAIL handoff sdc: pt_in_data[117]: hold slack 86.57 ps with the delivered SDC, 87.60 ps in the reference (-1.04 ps, over 1 ps)
  FAIL handoff sdc: and 1144 more

Resolved in OpenROAD, the sign-off's own timer, it still came out 1.02 ps
off, because one SDC for all three corners takes the register nearest the
mean at every corner at once, and the sign-off takes the one nearest the SS
mean. Every release now gets one SDC per mode and corner, resolved in
OpenROAD (b1fc2f0, bdb521d), as release 4.0 had, and release 3.0's hand-off
was run with the same change. The hand-offs then took 21 to 25 minutes
each, three or four at a time:

=======  ====================  =================================  ===========================
release  SDCs, largest         Liberty views against flat timing  result
         difference at a port  (tap_ready setup; other arcs)
=======  ====================  =================================  ===========================
1.0      0.00 ps, 6 of 6       -8.9 / -6.0 / -4.6 ps; 0.7 ps      listed miss handoff_models
1.1      0.00 ps, 6 of 6       -8.9 / -6.0 / -4.6 ps; 0.7 ps      listed miss handoff_models
2.0      0.00 ps, 6 of 6       -8.9 / -6.0 / -4.6 ps; 1.6 ps      listed miss handoff_models
3.0      0.00 ps, 6 of 6       -0.3 / 0.0 / 0.0 ps; 0.7 ps        pass
3.1      0.00 ps, 6 of 6       -0.4 / -0.3 / 0.0 ps; 0.7 ps       pass
4.0      0.00 ps, 6 of 6       -8.7 / -6.8 / -4.7 ps; 0.7 ps      listed miss, see below
=======  ====================  =================================  ===========================

The Liberty figures are at SS / TT / FF, with a tolerance of 2 ps. Each
SDC session wrote the same commands with and without the sign-off's
procedures (3,817 in func and 3,873 in shift at each corner of release 1.0),
and every SPEF was found to belong to its layout (59,506 nets and 219,703
pins on release 1.0).

Release 4.0's view at SS gives tap_ready's setup 8.7 ps pessimistic, as
releases 1.0 to 2.0 do, where run 035's views of the layout before the
mend were within 0.78 ps. The cell behind it on this layout was not traced.
The row ``lowpower_handoff_models`` lists it in signoff/pending with the
reason of ``handoff_models``, and the hand-off was run again to finish the
views of TT and FF, in 121 s: 6.8 ps at TT and 4.7 ps at FF, each open in
signoff/pending, and every other check passing.

The tap_ready row of the README's targets table is each release's setup
slack at tap_ready at SS in the SDC check's reference session (the
sign-off's SDC with its procedures): 55.6, 55.3, 54.9, 67.9, 51.3 and
57.3 ps for releases 1.0 to 4.0.
