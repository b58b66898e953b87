003: shift-mode hold and the pass-through clock floor
=====================================================

This run carried the fixes of run 002: trunk nets named apart from their
buffers, a buffer on scan_clk, a shift-mode hold pass in the ECO, and a pad
ahead of the ungated root for the pass-through rows. It was built in a
separate build folder while run 002's sign-off was still going, and judged
with ``--only slack,electrical,clocks,parasitics`` and the project's own
checks.

Slack, electrical and parasitics passed, with the worst setup at +2.9 ps
(func, SS) and the worst hold at +10.0 ps (FF). The ECO's pad moved the
pass-through flops to 262.4 to 310.9 ps, inside their window. The own clock
check then failed on the regional gates::

  FAIL gate arrival (6 gates within 120.0 to 180.0 ps, missed: despread 120.0 to 138.4)

The despread gate's early arrival was 119.96 ps. All six gates sat between
120 and 128 ps early, at the bottom of their window, because the same fast
routed wires that moved the ungated branch also moved the trunk. The sign-off
run was stopped before its clocks check had finished, since the layout was
about to change.

Fix
---

The ECO now pads the trunk too, ahead of ``clk_trunk_center``, until the
earliest gate reaches 146 ps late at SS (about 126 ps early, the specification's
nominal floor). It does this before the pass-through floor, since a trunk pad
also delays the ungated branch. One BUFx2 pad added 21 ps, more than the
10 ps that we expected, because it drives the BUFx12f trunk buffer's input
through the trunk's wide wire.

==========================  ==============  ==============
figure (own check, SS)      run 003         run 004
==========================  ==============  ==============
gate arrival                120.0 to 147.9  139.5 to 168.9
pass-through flops          262.4 to 310.9  262.2 to 310.5
latest sink                 310.9           323.9
skew over all flops         66.8            61.7
port registers, worst       14.1            11.7
==========================  ==============  ==============
