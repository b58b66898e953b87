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

Per-region clock report
-----------------------

From ``make check-clock-targets`` on the routed database of this run (the
hand-off's per-region report), core_clk with the 5% derates, ps::

  core_clk at ss, derates 0.95 early and 1.05 late, ps
  region     gate_min gate_max  sinks early_min late_max     skew
  solve         131.6    150.8   2359    257.5    308.8     51.3
  correlate     131.4    150.7   2071    261.1    312.6     51.4
  ungated           -        -   1163    261.6    309.0     47.5
  taps          154.5    177.8    875    276.4    329.6     53.2
  despread      147.8    170.1   1014    277.5    329.5     52.0
  config        148.4    170.8   1042    274.5    325.1     50.6
  ingress       151.3    174.3     34    280.0    323.8     43.8
  flops             -        -   8547    257.5    328.9     71.4
  port group          flops late_min late_max     mean worst_offset
  pass-through-in       513    302.3    308.7    304.9       10.6
  pass-through-out      513    301.9    309.0    304.9       11.0
  tap-ready             142    322.7    325.3    324.1       12.4
  tap-out               137    322.9    325.3    324.1       12.4

  core_clk at ff, derates 0.95 early and 1.05 late, ps
  region     gate_min gate_max  sinks early_min late_max     skew
  solve          74.8     85.3   2359    147.3    176.5     29.2
  correlate      74.7     85.2   2071    150.5    179.5     29.0
  ungated           -        -   1163    148.5    176.7     28.2
  taps           89.4    102.3    875    159.9    191.1     31.2
  despread       82.3     94.1   1014    156.9    186.6     29.7
  config         83.4     95.4   1042    156.4    185.7     29.4
  ingress        86.5     99.1     34    161.6    185.9     24.3
  flops             -        -   8547    147.3    190.1     42.8
  port group          flops late_min late_max     mean worst_offset
  pass-through-in       513    170.6    176.7    173.2        7.6
  pass-through-out      513    169.7    176.0    172.8        8.5
  tap-ready             142    184.5    187.8    186.5        9.7
  tap-out               137    184.5    187.8    186.5        9.7
