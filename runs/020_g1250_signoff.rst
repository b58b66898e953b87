020: the 1.25 GHz grade's sign-off, own checks and hand-off
===========================================================

Run 020 judged the grade's layout of run 018 (final DEF sha256 ecf69ee4...)
in full. The sign-off ran at commit e83944f, whose synthesis of the grade
gave the same netlist as run 018's, and the own checks, the hand-off and
the bad cases at 9d56eec to 75256a6, which change no input of the layout::

  signoff run signoff/ceibo_iqc_1250.toml --record --out build/signoff/ceibo_iqc_1250 -j 4
  make GRADE=1250 own-checks
  make GRADE=1250 xcheck
  make GRADE=1250 scan-shift SCAN_NETLIST=.../g1250/6_final.v
  make -k handoff RELEASE=2.0 THREADS=4
  make -k GRADE=1250 RELEASE=2.0 test-own-checks test-handoff-sdc test-handoff-spef \
      test-clock-report test-pin-order test-g1250-pin-order
  make power-report POWER_RELEASE=2.0

Sign-off
--------

The sign-off took 27 minutes and ended::

  SIGNOFF PASS ceibo_iqc_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: synth_cells=46685 die_area_um2=18348 cell_area_um2=8135.2 power_mw=58.089
           period_ns=0.8 setup_slack_ns=0.043079 hold_slack_ns=0.009542

It wrote the grade's row in ``runs/signoff.csv``. Its frozen check found the
ports, pin shapes, pin order and outline of release 1.1's final layout
unchanged (4 of 4), and its goals passed: frame_cycles 20,505 (at most
20,780) and a die area of 18,348 um2 (18,347 to 18,348). The bench ran its
twelve runs at 799 ps (``clock/core_clk: period_ns is 0.8; the runs applied
0.799 ns``), coverage was 99.9% of lines and 99.8% of branches, and the
mutants 28 of 30 and 18 of 20, with the same four survivors as release 1.1
(2, 4, 94 and 99). DRC and LVS were clean, and the static IR drop was
0.96% on VDD and 0.95% on VSS.

============  ==================  ==================  ==================
slack (ps)    SS                  TT                  FF
============  ==================  ==================  ==================
setup, func   +43.1               +137.1              +176.5
hold, func    +30.5               +16.1               +9.5
setup, shift  +4,337              +4,447              +4,507
hold, shift   +30.5               +16.1               +9.5
============  ==================  ==================  ==================

The worst setup path at SS is in the multiplier's partial products
(operand_narrow[44] to partial_high_high[47]), and the worst tap_ready path
keeps +49.6 ps. The worst hold path at FF runs along the pass-through
registers' scan chain.

Own checks
----------

Every own check passed: 324.2 ps of insertion, the pass-through flops at
269.1 to 318.5 ps, 56.8 ps of skew, the six gates at 139.2 to 170.4 ps, the
port rows within 7.8 ps (SS) and 7.5 ps (FF) of their mean, 98.0% of the
core_clk flops gated, 4.0% SLVT, a utilization of 61.4% under the grade's
ceiling of 62%, the scan shift through all 16 chains of the final netlist
and the four-state reset run on the RTL, the synthesized netlist and three
random starts with core_clk at 800 ps (3,750 core_clk samples checked,
against 3,370 at 889 ps). The pin order comparison passed (1,288 signal
pins), and each of its three damaged copies failed with its own message.

Hand-off
--------

``make handoff RELEASE=2.0`` wrote the GDS, LEF, netlists, the SPEF of each
corner from this sign-off's extraction, plain SDCs with core_clk at 800 ps,
the Liberty view of each corner written from a session of its own, the
per-region clock reports and the pin order for both neighbours. Both SDCs
matched the sign-off's at SS within 1 ps at every port group. The Liberty
view check passed every arc but tap_ready's setup arc, which the views give
9.2 ps pessimistic at SS (6.1 at TT, 4.1 at FF) against flat timing, over
the 2 ps tolerance. That is the open row handoff_models, which now names
the grade's figures beside the releases' 7.0 ps. The bad cases of the
layout, hand-off SDC, SPEF, clock report and pin order checks all failed as
expected on the grade.

Not run here: CI and the clean-checkout rebuild of all three layouts, which
run 021 does.
