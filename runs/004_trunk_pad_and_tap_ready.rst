004: trunk pad, and tap_ready short of setup
============================================

This run added the trunk pad to the ECO (run 003) and was signed off in full.
Every own clock target passed, and sign-off failed only on one setup path
and on the missing record row::

  FAIL  slack   fail setup/func/SS: -0.023315 ns (at least 0), tap_ready to
                u_tap_table.port_last$_DFFE_PP_/D; 1 of 18734 endpoints miss, by 0.02331 ns in all
  ERROR record  error run: runs/signoff.csv has no row for ceibo_iqc: run once with --record, and commit it

Everything that had stopped on the duplicate names in run 002 (rtl,
structure, crossings, equiv, power, ir and the final gate simulation) now
passed.

Diagnosis
---------

The failing path runs from tap_ready, whose 534 ps input delay counts from a
reference flop at 320 ps (late, SS), to the port register's last-word flag,
clocked at 278 ps (early). Its data part holds three hold buffers
(``hold9707``, ``hold9395``, ``hold9673``, about 30 ps each). The ECO's
shift-mode pass had put some of them there. In shift mode tap_ready is an
input on scan_clk with no minimum delay, and the ECO session, which loads
both corners at once, takes a different mean-arrival reference pin than the
one-corner sign-off sessions. It saw hold misses on tap_ready that sign-off
does not see, and mended them at the cost of func setup. The ECO only
reported shift-mode figures after that pass, so the loss went unseen.

Fix
---

The ECO's shift-mode hold pass now repairs the reset, ring and pass-through
inputs only. The other ports keep the flow SDC's hold repair, through a
``set_false_path -hold`` that holds in the ECO session alone, with its reason
above it. The ECO also prints the flow-mode figures after its main repair.
Run 005 shows the first try of that scope, which left out the pass-through
inputs.

Figures
-------

==============================  ============================
figure                          run 004
==============================  ============================
setup, func SS / TT / FF        -23.3 / +84.1 / +138.6 ps
hold, func SS / TT / FF         +27.7 / +17.2 / +10.0 ps
hold, shift SS / TT / FF        +27.7 / +17.2 / +7.2 ps
gate arrival (own check, SS)    139.5 to 168.9 ps
skew (own check, SS)            61.7 ps
power (workload, TT)            53.2 mW, 34.7 mW of it SRAMs
IR drop                         0.90 % (6.3 mV)
router and DRC violations       0 and 0
==============================  ============================
