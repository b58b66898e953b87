006: first passing sign-off
===========================

This run is the second try of run 005, built in the project's own build
folder from a clean synthesis of the work tree. That tree held one RTL change
that was not yet committed, in ``iqc_sequencer.sv``: a sample that meets a
loopback reset is no longer taken. The full sign-off run ended with::

  SIGNOFF PASS ceibo_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote its first row set to ``signoff.csv`` in this run, so
it compared nothing. The project's own checks passed too.

What the ECO did
----------------

The routed database of the frozen flow came in with +11.3 ps of setup at SS
under the flow SDC. Every gate was above its floor (150.1 ps late), and so
were the pass-through flops (301.3 ps late), so no clock pad went in. The
hold passes and the shift-mode pass changed 2,205 cells, and 2,684 nets were
routed again, with no violation left.

Timing at sign-off
------------------

======  ======  ==========  ==========
mode    corner  setup (ps)  hold (ps)
======  ======  ==========  ==========
func    SS      +10.9       +30.5
func    TT      +107.0      +16.2
func    FF      +155.7      +9.6
shift   SS      +4307       +30.5
shift   TT      +4423       +16.2
shift   FF      +4485       +9.6
======  ======  ==========  ==========

The worst setup path runs from tap_ready into the tap port register
(``u_tap_table.tap_data[52]``). Paths through the SRAMs rest on their
typical-only views, so their slack is an estimate.

Clock targets (own check, SS with OCV)
--------------------------------------

==================  =========================  ===============
target              limit                      measured
==================  =========================  ===============
insertion           at most 350 ps             329.6 ps
pass-through flops  250 to 350 ps              261.6 to 309.0
skew, all flops     at most 80 ps              71.4 ps
gate arrival        120 to 180 ps              131.4 to 177.8
port registers, SS  within 30 ps of the mean   12.4 ps
port registers, FF  within 30 ps of the mean   9.7 ps
==================  =========================  ===============

From this run on, the check reads the func SDC, so the clock port's driving
cell is counted. That adds about 4 ps to every arrival.

Other figures
-------------

=============================  =====================
figure                         run 006
=============================  =====================
gated flops                    98.2 % (7,384 of 7,521)
SLVT cells                     2.4 % (1,316 of 54,961)
power, workload at TT          53.3 mW (34.7 mW SRAMs)
IR drop                        0.90 % (6.3 mV)
router and DRC violations      0 and 0
cells, no fill or taps         54,961
cell area                      8,026 um2
utilization                    61.3 %
wire length                    322,744 um
frame cycles (bench)           18,430
=============================  =====================

What is weak
------------

Setup at func SS keeps only 10.9 ps, all on tap_ready, whose 534 ps input
delay leaves 355 ps inside the block for a fan-out of about 140 flops. The
skew keeps 8.6 ps and the gates' upper bound 2.2 ps. The taps gate reaches
177.8 ps late, so a trunk pad (21 ps in run 004) would now break that bound.
After this run the ECO learned to take such a pad out again when the latest
gate would pass 176 ps (or the latest pass-through flop 340 ps). On this
layout it adds no pad either way, and the rebuilt DEF was identical.

The ECO's hold repair also meets three clock mux endpoints that the flow SDC
times against scan_mode (-4.7 ns). It leaves them alone, and sign-off's SDCs
do not have them.
