029: release 3.1's hand-off
===========================

Run 029 wrote release 3.1's views at commit a19805f from the ECO's routed
database (final DEF sha256 2c023c497be6..., GDS 347b429efef4..., as runs
026 to 028), with run 028's sign-off run (SIGNOFF PASS, 29 passed) as the
source of the SPEF::

  make handoff RELEASE=3.1 GRADE=compact THREADS=4
  make RELEASE=3.1 GRADE=compact THREADS=4 test-handoff-sdc test-handoff-spef test-clock-report test-pin-order

The hand-off took 615 s and exited 0. Every check passed:

* The delivered SDCs, one per mode and corner, against the sign-off's SDC
  with its procedures, largest difference at any port (tolerance 1 ps):
  func 0.62 ps at SS (pt_out_data[503], hold), 0.84 at TT (tap_valid, hold),
  0.26 at FF (pt_out_data[503], setup); shift 0.00 at SS, 0.41 at TT
  (pt_out_valid, setup), 0.05 at FF (lb_data[35], setup). Shift at FF, which
  kept 0.12 ps of the tolerance in release 3.0, keeps 0.95 ps here.
* The Liberty views against flat timing on the sign-off's extraction
  (tolerance 2 ps): within 0.67 ps on every checked arc at every corner.
  tap_ready setup at SS is 919.36 ps flat and 919.10 ps through the view
  (release 3.0: 919.29 and 919.29 - 0.26).
* The SPEF check: 59,136 nets and 220,408 instance pins on the same nets of
  the delivered netlist (release 3.0: two flops and their nets fewer).
* The clock report at SS and FF, written from the delivered SPEF.

Against release 3.0's views (``make handoff RELEASE=3.0``, run at 0a99e27):
the LEF and ``pin_order.csv`` are byte for byte the same; the SDCs differ
only in the reference registers that the sign-off's procedures take, since
the two new flops move each clock's mean arrival (core_clk at SS from
``u_solve_control.solve_read_element[3]`` instead of ``[4]``); on the
checked arcs the Liberty views differ by at most 0.07 ps (tap_ready setup
at SS and TT); the chain list has the two new flops in chain 2, which is 613
flops long instead of 611.

The damaged cases all failed or were refused as expected: four SDC cases
(corner line removed, pass-through budget at the port, another corner's
SDC, tap budget removed), seven parasitics cases (missing net, no run, older
run, other layout, other release, partial run, renamed net; the signed run
taken), three clock report cases and two damaged pin orders.

After the Makefile was made to keep each corner's timing-view SDC (make had
removed them as intermediate files, though the integration notes name them),
the three Liberty views were written again from them, byte for byte the
same.

The views of releases 1.0 to 2.0 miss the model check on tap_ready's setup
arc (``handoff_models`` in signoff/pending), because the router's timer,
which writes them, times one OA332x1 arc 7 ps slower than OpenSTA, and
OpenSTA's own model writer had given output hold arcs 15 to 34 ps
optimistic in run 012. That writer was tried again here, in a session of
OpenSTA with the SS corner alone loaded, on the delivered netlist, SPEF and
the SS timing-view SDC (no ``set_driving_cell``, no OCV derate), and its view
put through the same check:

================  =====  =======  ==========  ==========
port              check  flat     OpenSTA     difference
================  =====  =======  ==========  ==========
pt_out_data[0]    setup   415.45      417.97       +2.52
pt_out_data[0]    hold    412.58      430.35      +17.77
tap_data[0]       hold    419.44      441.93      +22.50
ring_out_data[0]  hold    499.56      527.05      +27.49
================  =====  =======  ==========  ==========

Every input arc, tap_ready's included, agreed to 0.01 ps, but the output
hold arcs are as optimistic as in run 012, so neither a session per corner
nor an SDC without drivers mends that writer, and the router's views stay
delivered. The trial's script was a scratch file and is not part of the
flow.
