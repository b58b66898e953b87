024: the compact derivative's tap port rows, last markers and sign-off
====================================================================

Run 024 built the layout of release 3.0 at commit 3be06da and judged it in
full::

  make GRADE=compact finish NUM_CORES=8 THREADS=8
  signoff run signoff/ceibo_iqc_compact.toml --record --out build/signoff/ceibo_iqc_compact -j 4
  make GRADE=compact own-checks test-check-spare-cells
  make GRADE=compact scan-shift SCAN_NETLIST=.../compact/6_final.v
  make GRADE=compact xcheck
  make check-compact-pin-order test-compact-pin-order
  make -k handoff RELEASE=3.0 THREADS=8
  make power-report RELEASE=3.0

Tap port rows
-------------

The Liberty view check had failed on tap_ready's setup arc since release
1.0 (7.0 ps pessimistic at SS), and the whole difference lay in the OA332x1
after tap_ready. In the derivative's netlist there are 136 of them, one per
tap port register, each with the load enable on one input of all three OR
groups: (e|a2|a3)(e|b2|b3)(e|c2), which is e | (a2|a3)(b2|b3)c2. A step after
the floorplan (``flow/tap_ready_cone.tcl``) writes each as an OA221 of the
other inputs and an OR2 with the enable, and the placed netlist's
equivalence with release 1.1's RTL holds. tap_ready's worst path now passes
the OR2 (about 15 ps) where the OA332 took 64 ps, and the placement census
has no tap port endpoint below +50 ps.

The first try named each new OA221 and its output net alike, which a Verilog
netlist cannot hold, and the sign-off's netlist reader stopped on it. The
nets now take a name of their own.

The census at placement found 10 endpoints below 0 in the solve lane, all
from one flop (``error_q[70]``, -97.3 ps) whose output drives 14 fF over a
long wire in this placement. Repair after the clock tree took it back, and
the flow's global route gave +40.0 ps (run 022's placement: +31.6).

Last markers
------------

Detailed routing left 3 markers after the routing hook's six rounds, M4
spacing at pin ``wdata_in[37]`` of the east tone SRAM u_acc_tone2, whose only
load is an inverter placed east of the macro while the pin faces west. The
wire reached the pin from above, and the via's M4 enclosure came too close
to the macro's supply bar. The ECO stage on the routed database now moves
such a cell, which alone drives or reads a marked SRAM pin from the far side,
to the pin's side of the macro, and routes its nets again::

  eco: _049781_ moves to the pin side of u_despread.u_acc_tone2.u_macro for _009931_

The ECO's route ended with no marker. The released layouts' routes end clean,
so the step does nothing there: releases 1.0, 1.1 and 2.0 were rebuilt with
it to DEFs byte for byte those of runs 011, 014 and 018.

Sign-off
--------

The sign-off took 27 minutes::

  SIGNOFF PASS ceibo_iqc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_frame_cycles=18429 synth_cells=46124 die_area_um2=16330 core_area_um2=15774
           cell_area_um2=8183.6 wire_length_um=3.1753e+05 power_mw=53.234 period_ns=0.889
           setup_slack_ns=0.052313 hold_slack_ns=0.006481

Frozen found the ports and the pin order of release 1.1's final layout
unchanged, and the equivalence check of the final netlist dropped the 812
spare cells as dead. Nothing about the spares needed an entry in the
configuration.

============  ==================  ==================  ==================
slack (ps)    SS                  TT                  FF
============  ==================  ==================  ==================
setup, func   +52.3 (tap_ready)   +142.5              +184.4
hold, func    +29.0               +16.7               +8.9
setup, shift  +4,340              +4,442              +4,496
hold, shift   +29.0               +16.7               +6.5
============  ==================  ==================  ==================

The own checks passed: gates 129.4 to 161.1 ps, pass-through flops 269.1 to
317.2 ps, insertion 317.2 ps, skew 65.2 ps, port rows within 12.7 ps of the
mean at SS and 9.5 ps at FF, 98.0% gated, 2.8% SLVT, 69.4% utilization, 75
floorplan items, the spare cells 12 of 12 and their 11 damaged layouts,
scan shift through all 16 chains, the four-state reset run and its random
starts, and the pin order with its six damaged copies.

Hand-off and power
------------------

``make handoff RELEASE=3.0`` wrote every view. The Liberty views match flat
timing within 2 ps on every arc at every corner; tap_ready's setup arc is
now 0.26 ps apart at SS, 0.08 at TT and 0.01 at FF. The delivered func SDC
matches the sign-off's within 0.79 ps, but the shift SDC is 1.27 ps apart on
every port at SS: one plain SDC serves three corners with the scan_clk
register nearest the mean at every corner, while the sign-off at SS alone
takes another, 1.27 ps away. The check's tolerance is 1 ps, and the miss is
listed in signoff/pending (``compact_handoff_sdc``).

Power at TT on the workload is 53.23 mW (release 1.1: 53.62), with 9.71 mW
of clock power (9.58) and 0.80 mW of leakage (0.80), on 317,533 um of wire
(342,634).

The bad cases of the layout checks (``make GRADE=compact test-own-checks``)
and of the hand-off (``make RELEASE=3.0 test-handoff-sdc test-handoff-spef
test-clock-report test-pin-order``) all failed as expected on this layout,
after the all-SLVT case learned to clear dont_touch, which the spare cells
carry and which stopped its swap (ODB-0368).
