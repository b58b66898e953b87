040: release 4.0 with every tap port multiplexer split
======================================================

Run 039 found release 4.0's Liberty views, written from run 037's layout,
8.7 ps pessimistic on tap_ready's setup arc at SS, and left the cell behind
it untraced. This run traced it, changed release 4.0's floorplan hook, and
rebuilt, signed off and handed off release 4.0 from a clean checkout.

The cause
---------

The worst rising path from tap_ready at SS, on run 037's layout with the
sign-off's extraction and the view check's own SDC (budget 0 ps), timed by
OpenSTA (``sta``) and by the router's timer, which writes the views::

  _081397_/Y (OA332x1_ASAP7_75t_R), from A1   OpenSTA 63.6 ps   router 74.4 ps

Every other arc on the path agreed within 0.03 ps. It is the difference that
releases 1.0 to 2.0 show, and that release 3.0's floorplan hook removes by
splitting each tap port multiplexer, (e|a2|a3)(e|b2|b3)(e|c2), into an OR2
of the enable and an OA221 of the rest (``flow/tap_ready_cone.tcl``).
Release 4.0 runs the same hook, but its floorplan log read::

  tap_ready cone: 442 cells, 95 enable multiplexers split, 40 OA332 kept (_082138_ _082135_ _082054_ _082048_ _081648_)

The hook splits a multiplexer only where one net drives an input of each OR
group. In release 4.0 the floorplan's timing repair, which runs ahead of
the hook, had fed some of those inputs copies of the enable: ``_082138_``
had the enable net on A1 and C1 and ``net413`` (through ``rebuffer413``,
an HB1xp67) on B1, and others had copies through pairs of inverters
(``rebuffer423``, INVx4). Release 3.0's log reads 113 split and 3 kept, for
the same reason, and none of its 3 lies on a binding path.

Trials
------

Both trials ran in a clone with the change uncommitted, in a build of their
own, with the layout stages at 8 threads (about 4 minutes to GDS).

1. The hook itself was given an option to follow buffers and then inverter
   pairs back to the enable. With buffers alone it split 123 and kept 12;
   with inverter pairs too it split all 135 and kept none. Releases 3.0 and
   3.1, which leave the option off, rebuilt to their recorded DEF hashes
   (6e84e86d, 884ba4e1). The sign-off then failed its lock check on
   ``flow/tap_ready_cone.tcl``, which is one of the specification's files,
   so the change was taken back.
2. A hook of release 4.0's own, ``flow/floorplan_lowpower.tcl``, leaves that
   file as it is. Before release 3.0's hook it moves each OR group input that
   carries a copy of the enable onto the net of the first group's enable
   input; after it, it removes the buffers and inverters of copies left
   without a load::

     low-power floorplan: 135 OA332 in tap_ready's cone, 51 inputs moved from a copy of the enable to the enable
     tap_ready cone: 442 cells, 135 enable multiplexers split, 0 OA332 kept ()
     low-power floorplan: 5 buffers and inverters of copies without a load removed

   Its sign-off failed only the record check (power 43.558 mW against the
   42.671 mW recorded, outside 2%), and passed with ``--record``. On its
   layout OpenSTA and the router's timer gave tap_ready's worst setup paths
   within 0.4 ps of each other, and the hand-off's view check at SS passed
   (tap_ready's setup arc 0.39 ps off) and then stopped, as it should, on the
   ``lowpower_handoff_models`` row that was still listed.

The second trial is commit a23694e, and 12b52a1 takes the row off the
pending list.

The run
-------

Run 040 cloned a23694e into an empty folder and ran::

  make GRADE=compact THREADS=8 finish
  make GRADE=lowpower THREADS=8 finish
  make GRADE=lowpower THREADS=8 signoff SIGNOFF_FLAGS=--record

and then, at 12b52a1 in the same clone, ``make handoff RELEASE=4.0
THREADS=4`` and ``make power-census RELEASE=4.0``. a23694e changes no input
of releases 1.0 to 3.1, since the Makefile gives the files of release 4.0's
configuration to release 4.0 alone. Release 3.0's DEF matched its hash
(6e84e86d), and release 4.0's DEF (a3262630) was the second trial's::

  SIGNOFF PASS ceibo_iqc_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  floorplan check: 75 passed, 0 failed
  spare cells: 12 passed, 0 failed

Every step of the target passed: the sign-off command, the own checks
(clock targets, gating, Vt, floorplan at 72.0%, spare cells, scan shift,
X check), the pin order against release 3.0, the damaged cases of the
checks (26 failed as expected), the probe on the RTL and its six damaged
copies, and the four gate-only copies. The two layouts took 23:01 to 23:08,
the sign-off command until 23:37 and the rest of the target until 00:19,
beside the trial's sign-off and hand-off.

The hand-off (``make handoff RELEASE=4.0``) passed every check, from 00:00
to 00:21: every SDC within 0.00 ps of the sign-off at every port, in both
modes at each corner, and the Liberty views within 1.09 ps of flat timing
at SS (ring_in_data[0] hold), 0.62 ps at TT and 0.35 ps at FF. tap_ready's
setup slack at SS with the sign-off's SDC is 30.5 ps (57.3 ps in run 039 on
run 037's layout), which is the README's tap_ready row. The power census
counts 4,084 hold buffers drawing 1.269 mW, 2,197 of them (1.136 mW) on
pass-through stage 1, and its sum equals the sign-off's 43.558 mW.

Figures
-------

==============================  ==================  ==================
release 4.0                     run 037 (fec897b)   run 040 (a23694e)
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +48.1 / 141.2 /     +30.5 / 127.1 /
                                183.4               168.1
hold func / shift FF (ps)       +9.9 / 7.0          +10.0 / 10.0
least hold (ps)                 6.5 (shift TT)      10.0 (FF)
power TT (mW)                   42.671              43.558
cell area (um2)                 8,504.0             8,590.7
latest core_clk sink SS (ps)    331.0               333.6
mean late arrival SS (ps)       318.0               318.4
skew (ps)                       64.0                65.4
final utilization               71.4%               72.0%
hold buffers                    (not counted)       4,084
Liberty view, tap_ready setup   -8.7 / -6.8 /       -0.39 / -0.04 /
SS / TT / FF (ps)               -4.7                -0.06
==============================  ==================  ==================

The worst setup path at SS is now tap_ready's to
``u_tap_table.read_pointer[1]``, at 30.5 ps, which passes two buffers of
the flow's hold repair (``hold8699`` and ``hold9798``, 69 ps at SS) on its
way. In run 037 the worst was ``u_ingress.upper_half`` to
``u_ingress.sample_q[1]`` (48.1 ps), and tap_ready kept 57.3 ps, with
68 ps of hold buffers on its falling path at a budget of 0 ps. Power rises
by 0.887 mW and stays 1.942 mW under the goal of 45.5 mW.

``scripts/loop_slacks.tcl``, which has no make target, was run by hand in
the router's timer on release 4.0's final database with the sign-off's SS
extraction and the delivered ``ceibo_iqc_compact.func.ss.sdc``, and on
release 3.1's of run 037 the same way (setup slack at SS, ps):

==========================================  ============  ============
path                                        3.1, run 037  4.0, run 040
==========================================  ============  ============
tap_ready to its registers                  51.3          30.9
despread loop, accumulator to write data    164.1         143.5
SRAM read data to the accumulators          506.7         530.6
==========================================  ============  ============

Its tap_ready figure reads 0.4 ps above the sign-off's, as the
specification notes for the stall path script.
