012: release 1.0, clean-checkout rebuild with the hand-off
==========================================================

Release 1.0 is commit 9b9765a. This run cloned it into an empty folder and ran,
one after the other::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4
  make -k handoff THREADS=4
  make -k test-own-checks test-handoff-sdc test-clock-report test-pin-order

``make signoff`` built synthesis, the layout flow and the ECO from nothing,
ran the whole sign-off and then the project's own checks, the scan shift on
the final netlist and the four-state reset run. The final DEF is the same,
byte for byte, as that of run 011, so every figure of run 011 holds for the
release.

Results
-------

The sign-off ended with::

  SIGNOFF PASS ceibo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those that run 011 wrote
and passed (16 of 16). The figures, setup +49.5 ps, hold +6.9 ps, power
53.7 mW, cell area 8,042 um2, are run 011's.

====================================  ==========================================
step                                  result
====================================  ==========================================
make signoff, sign-off command        PASS, 29 passed, 1,680 s for the whole target
own clock check at SS and FF          pass: insertion 323.9 ps, pass-through
                                      268.7 to 316.6 ps, skew 56.9 ps, gates
                                      within 120 to 180 ps, port registers
gating and SLVT checks                pass: 98.2% gated, 2.7% SLVT
final floorplan check                 75 passed, 0 failed
scan shift, final netlist             pass, 16 chains
four-state reset run                  pass: RTL, netlist and three random starts
make -k handoff                       every view written in 254 s; the Liberty
                                      view check failed at SS, TT and FF (below)
SDC comparison, func and shift        pass
clock reports, pin order              written; pin order check pass
bad cases of the checks               all failed as expected (tests exit 0)
====================================  ==========================================

The own checks' bad cases, the clock report's three bad cases, the SDC
comparison's two bad cases and the pin order's two damaged copies all failed
with their messages, and the written pin order passed.

Hand-off
--------

The hand-off folder holds the GDS, LEF, both netlists, the SPEF and Liberty
view of each corner, the two plain SDCs, the per-region clock reports for SS
and FF, the pin order and the chain list.

The delivered SDCs, read alone in sta, against the sign-off's SDC with its
procedures in openroad, on the delivered netlist and SPEF at SS (worst slack
in ps, largest difference over the group's ports)::

  func mode           setup ref  setup delivered  hold ref  hold delivered  difference
  pass-through in         228.1            228.2      60.4            60.6        0.17
  pass-through out        222.6            222.6     115.4           115.2        0.17
  tap port in              54.0             54.0      47.2            47.3        0.17
  tap port out            186.7            186.7     118.3           118.1        0.17
  loopback in             962.2            962.2     100.8           100.8        0.00
  ring in                4551.0           4551.0      32.7            32.7        0.04
  ring out               4114.2           4114.2     406.9           406.8        0.04

In shift mode every group agrees exactly. write_sdc gives the same commands
for the delivered SDC alone as for the sign-off's SDC with its procedures
(3,829 in func, 3,885 in shift).

The Liberty views, written without the block's OCV derate, against flat
timing on the netlist and SPEF with the same constraints, one input and one
output of each port group (slack in ps at SS, view minus flat)::

  port              setup flat  setup view   diff   hold flat  hold view   diff
  pt_in_data[0]         989.27      989.40  +0.13     -179.84    -179.34  +0.50
  pt_out_data[0]        428.10      428.63  +0.53      404.75     404.47  -0.28
  tap_ready             933.31      926.25  -7.06     -206.10    -205.50  +0.60
  tap_data[0]           396.64      396.79  +0.15      432.10     432.17  +0.07
  lb_data[0]           1988.49     1988.54  +0.05      -87.81     -87.11  +0.70
  ring_in_data[0]      9715.72     9715.75  +0.03      -67.14     -66.46  +0.68
  ring_out_data[0]     9048.87     9049.35  +0.48      554.78     554.57  -0.21

What did not pass
-----------------

The view check fails at every corner on tap_ready's setup arc, which is
7.1 ps pessimistic at SS, 5.0 ps at TT and 4.7 ps at FF, against a tolerance
of 2 ps. Every other arc agrees within 0.7 ps. Timing the same path in the
router's timer and in OpenSTA shows the whole difference in one cell::

  _049919_/Y (OA332x1_ASAP7_75t_SL)   OpenSTA 39.25 ps   router 46.37 ps

The arcs of that cell from A1 carry conditions on its side inputs, and the
two timers pick different ones. The views are written by the router, and
they carry its figure: the router's own flat timing of the path gives
926.25 ps, the view's figure. OpenSTA's model writer was tried on the same
netlist, SPEF and constraints. It gives every input arc exactly, but its
output hold arcs are 15 to 34 ps optimistic (tap_data[0] +20.9 ps,
ring_out_data[0] +33.8 ps), which would hide hold misses at the chip. The
router's views are therefore delivered, with the tap_ready setup arc on the
safe side, and the check stays in as a listed miss. ``make handoff`` exits
with an error for this reason, after writing every view.

Views written before this release held the 5% derate in their setup and hold
arcs only. Against flat timing without the derate, on the layout of run 007,
pt_in_data[0] setup was 21.6 ps off and tap_ready 25.7 ps, and the outputs
were 20 to 32 ps optimistic against flat timing with it.

The SPEF of the hand-off is the router's extraction. On the layout of run
007 it gave port slacks up to 9 ps apart from the sign-off's own extraction,
on which the delivered SDCs reproduced the sign-off's port slacks to 0.2 ps
in func and 1.1 ps in shift.
