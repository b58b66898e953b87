033: release 4.0 signed off
===========================

Run 033 built release 4.0's layout in a clone of c1f5f9f, which adds the
scan chains stitched gate by gate (``flow/scan_stitch_lowpower.tcl``) to run
032's clock, and signed it off in the same clone at 607ea28, whose copy of
the sources adds release 4.0's bench patch. The layout's inputs are the same
at both commits (the bench patch changes no RTL, so the synthesis and every
stage after it were up to date)::

  make GRADE=lowpower finish NUM_CORES=8
  make lowpower-sources
  signoff run signoff/ceibo_iqc_lowpower.toml --out build/signoff/ceibo_iqc_lowpower -j 6 --record

The flow took 2 min 9 s and the sign-off 1,372 s. It ended::

  SIGNOFF PASS ceibo_iqc_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote release 4.0's rows in ``signoff.csv``. The same sign-off at
c1f5f9f, before the bench patch, had passed every check but the record.

Figures
-------

power_mw is 43.103 mW, 2.4 mW under the 45.5 mW goal and 19% below release
3.1's 53.238 mW. Worst setup is +42.4 ps (func, SS, from tap_ready) and
worst hold +9.9 ps (FF, both modes). The frozen check holds release 3.0's
ports, pins, pin order and outline. Frame_cycles is 18,429, coverage 99.9%
of lines and 99.8% of branches, and 28 of 30 mutants (17 of 20 in control
logic) are caught. The survivors are mutants 2 and 5, which only open a
regional gate, and 94, 99 and 106 in control logic. Mutant 106
(``u_ingress.fifo_empty`` stuck at 0 in the sample multiplexer's condition)
was proved equivalent in release 3.1's draw on the same ingress source, and
here the proof did not finish, so it counts as a survivor. The DEF's sha256
starts d1c3440d and the synthesized netlist's de89f843.

On the final layout the project's own checks all pass: clock targets at SS
(latest sink 336.3 ps, skew 69.3 ps, regional gates 132.5 to 163.8 ps, 478
sinks behind 11 leaf gates up to 319.7 ps) and at FF, gated share 98.1%,
SLVT 4.0%, the floorplan check at 72.2% against its 73% ceiling, the spare
check, the scan shift through all 16 chains, the four-state reset run, the
leaf gate cases, and the pin comparisons with releases 1.1 (order) and 3.0
(position for position).

========================  ==========  ==========  ==========
figure                    release     run 031     run 033
                          3.1
========================  ==========  ==========  ==========
power_mw                  53.238      42.942      43.103
hold buffers              4,643       5,581       3,625
hold buffers, mW          0.730       0.754       0.885
on scan inputs            1,597       1,996       177
latest sink, SS (ps)      317.2       332.9       336.3
skew, SS (ps)             65.2        79.4        69.3
worst setup (ps)          +52.4       +56.8       +42.4
worst hold (ps)           +6.5        +8.8        +9.9
========================  ==========  ==========  ==========

Not improved
------------

Hold buffers are 22% fewer than release 3.1's, but they draw 0.155 mW more.
The pass-through stage 1 row carries 1,706 of them (748 uW), mostly BUFx4
and BUFx2 where release 3.1's 1,510 were mostly HB2xp67 (386 uW). The whole
tree is about 20 ps later than release 3.1's, because the despread region,
the latest, carries the leaf gates' feed on its gate's output and the
balance brings every region to it, and the stage-1 flops' late arrival
grows against the pt_in_* reference's early arrival. A stage-1 branch of
its own, clocked earlier within the pass-through window and the port
registers' 30 ps, was estimated to remove about 1,000 buffers and was not
built.
