008 to 011: closure margins
===========================

Runs 006 and 007 signed off with thin margins: the taps gate 2.2 ps inside
its 180 ps bound, the core_clk skew 8.6 ps under 80 ps, tap_ready 10.9 ps of
setup, and a flow report that always carried three hold violations. Runs 008
to 011 rebuilt the layout from synthesis with the changes below, one after
another, in the project's build folder (008, 010, 011) or beside it (009).
Run 011 is the layout of commit aedf383, and its DEF is the same as run 009's.

Where the 20 ps between the gate groups came from
-------------------------------------------------

Tracing run 007 stage by stage at SS showed that the trunk itself was even:
every branch buffer output fell between 141.6 and 153.6 ps late. The late
group (taps, despread, config, ingress) had a BUFx2 pad ahead of its gate,
put there by the balance after the tree builder, which added about 22 ps to
the gate and to every sink behind it. The balance works on placement
estimates, and in run 007 the estimate put the two largest leaf trees (solve
and correlate) 5 to 8 ps later against the others than routing did, so the
padded regions came out 15 to 20 ps later than the unpadded ones::

  region     gate late  mean sink late   routed - estimate (mean)
  solve        150.8        304.8              -22.2
  correlate    150.7        310.2              -29.0
  taps         177.8        324.5              -19.8
  despread     170.1        325.9              -20.1

The fix is in the trunk's design and the balance, with no ECO pad:

* the balance puts pads only behind a gate, never ahead of one, so every gate
  keeps the trunk's own arrival;
* the first trunk buffer is a BUFx4 instead of a BUFx12f, which raises every
  gate by about 10 ps into the middle of its window (a what-if on run 007's
  routed database gave 137 to 144 ps early and 155 to 163 ps late);
* a pad goes in only where a whole pad (about 22 ps) fits, and each region's
  branch buffer (BUFx6f, BUFx3, BUFx2) and gate (ICGx1, ICGx2, ICGx3) are then
  chosen together to close the rest in steps of 2 to 12 ps, adding at most
  6 ps to the gate.

Attempts
--------

=====  ====================================================  =========  ==========  ==========
run    balance                                               skew (ps)  gates late  verdict
=====  ====================================================  =========  ==========  ==========
008    pads behind the gates, target 8 ps under the latest   73.4       153-161     skew short
       region (to allow for the estimate's bias)
010    pads behind the gates, then the gate drive alone      64.2       155-161     met, 5.8 ps
                                                                                    under 70
009,   pads behind the gates, then branch buffer and gate    56.9       153-166     met
011    drive together
=====  ====================================================  =========  ==========  ==========

In run 008 the estimate's bias did not repeat: correlate came out 22 ps
earlier than solve, and the ECO padded the ungated branch, which then held
the latest sink. In run 010 the ingress region (34 flops) kept four pads and
8 ps of overshoot and held the latest sink. Run 009 was built beside the
project's build folder with the balance of run 011 before it was committed.

Clock targets, before and after (own check, SS with OCV)
---------------------------------------------------------

======================================  =================  ==================
figure                                  run 007            run 011
======================================  =================  ==================
gate solve, early / late                131.6 / 150.8      137.4 / 155.9
gate correlate                          131.4 / 150.7      142.0 / 162.4
gate taps                               154.5 / 177.8      145.0 / 165.8
gate despread                           147.8 / 170.1      134.7 / 152.9
gate config                             148.4 / 170.8      142.5 / 162.9
gate ingress                            151.3 / 174.3      142.4 / 162.8
skew over all core_clk flops            71.4               56.9
insertion, latest sink                  329.6              323.9
pass-through flops, early to late       261.6 to 309.0     268.7 to 316.6
port registers from the mean, SS / FF   12.4 / 9.7         9.1 / 5.9
======================================  =================  ==================

Every gate now lies at least 4.7 ps inside 130 to 170 ps, the window that
keeps 10 ps inside 120 to 180 ps, and the skew is 13.1 ps under 70 ps.

tap_ready
---------

In run 007 the worst path from tap_ready spent 248 ps inside the block: the
port's BUFx2 (32 ps), the OR and AND of the load enable, and a three-level
tree to 142 flops. One branch of that tree carried an HB1xp67 hold buffer
(32 ps) that the ECO's functional hold pass had added (it is absent from the
routed database before the ECO). That pass met the three clock mux endpoints
that it could not fix and made 595 resizes and 246 buffers on its way. Hold
from tap_ready at FF had 31.8 ps to spare at sign-off, so no hold buffer was
needed there.

The fixes, all in one run (008): scan_mode's paths are false in the flow SDC
(below), so no repair works on impossible endpoints; repair aims 20 ps past
zero after the tree and at global route, and 15 ps in the ECO, so the port
path is sized too. The tap port registers stay at the mean arrival (3.6 ps
above it in run 011): making them later would buy setup with skew, which has
less room.

=============================  =======  =======
tap_ready, func SS             run 007  run 011
=============================  =======  =======
path inside the block (ps)     248.4    205.2
library setup time (ps)        35.0     28.7
slack (ps)                     +10.9    +55.6
=============================  =======  =======

What limits it now: the 534 ps input delay leaves 355 ps, of which 25 ps are
uncertainty and about 40 ps go to OCV between the reference register's late
arrival and the port register's early one. The path is the input buffer,
three levels of inverters and buffers for the fan-out, and the load enable
mux.

Flow reports
------------

scan_mode drives only the three clock mux selects and changes only between
modes with every clock stopped, so the flow SDC now makes its paths false
with that reason, and the scan shift simulation asserts the rule (a bad case
switches the mode mid-shift and must fail). scan_en stays free, so the shift
paths through the forced-open gates keep their hold repair. The flow's final
report (``6_finish.rpt``) before and after::

  run 007                                 run 011
  worst slack max 11.27                   worst slack max 44.02
  setup violation count 0                 setup violation count 0
  hold violation count 3                  hold violation count 0
  -4810.63   slack (VIOLATED)             9.61   slack (MET)   (worst min path)

The ECO's figures in func (flow SDC) and in shift (sign-off shift SDC),
run 011 (``5_4_eco.log``)::

  eco: repaired, before routing slow setup 42.5 ps, hold 30.9 ps
  eco: repaired, before routing fast setup 164.5 ps, hold 9.5 ps
  eco: shift, after slow setup 4280.5 ps, hold 30.9 ps
  eco: shift, after fast setup 4491.6 ps, hold 9.8 ps

Sign-off timing
---------------

Worst slack by mode and corner (ps; run 007 from the full sign-off, run 011
from ``signoff run --only slack,electrical`` on run 009's identical DEF):

======  ======  ===============  ===============
mode    corner  setup 007 / 011  hold 007 / 011
======  ======  ===============  ===============
func    SS      +10.9 / +49.5    +30.5 / +30.4
func    TT      +107.0 / +133.8  +16.2 / +16.7
func    FF      +155.7 / +175.4  +9.6 / +9.5
shift   SS      +4307 / +4278    +30.5 / +28.4
shift   TT      +4423 / +4414    +16.2 / +16.7
shift   FF      +4485 / +4493    +9.6 / +6.9
======  ======  ===============  ===============

Hold in shift at FF lost 2.7 ps. It is held by the ECO's shift pass at a
margin of 5 ps, which the run met in its own view (9.8 ps). Paths through
the SRAMs rest on their typical-only views and are estimates.

What was not checked
--------------------

Run 008 and run 010 were judged by the own clock check and, for run 008, the
slack and electrical items only. The full sign-off of run 011 is recorded in
the runs table.
