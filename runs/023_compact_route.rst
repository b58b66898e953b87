023: the compact derivative's first routes and sign-off
======================================================

Run 023 routed run 022's placement to GDS twice and judged both layouts
with the sign-off command and the project's own checks, at commits 77b20b0
and 371063e::

  make GRADE=compact finish NUM_CORES=8 THREADS=8
  make GRADE=compact own-checks
  signoff run signoff/ceibo_iqc_compact.toml --out build/signoff/ceibo_iqc_compact -j 4

First layout
------------

Detailed routing ended with no violation, and the clock check passed at the
first try: gates 130.6 to 148.3 ps early and up to 162.5 ps late, pass-through
flops 272.1 to 320.2 ps, insertion 320.2 ps, skew 70.2 ps. Two checks failed:

* The floorplan check found a chain broken before
  ``gen_lane[0].u_lane.held_leak_i[3]``. The chain was whole: timing repair
  had put a CKINVDCx20 clock inverter on the scan path, which the check did
  not take for an inverter. The check now follows CKINV cells, with the
  parity of every inverter.
* The sign-off's structure check found 174 undriven pins, the clock pins of
  the spare flops and clock gates. The spare stage tied only pins of signal
  type, and the CLK pins are of clock type. The stage and the spare check now
  take both, and a damaged layout with one clock pin open fails the check.

Every other item of the sign-off passed on this layout (frozen, equivalence
with 812 spare cells dropped as dead, crossings, DRC, LVS, timing).

Second layout
-------------

With the clock pins tied, the clock tree step stopped on an overlap of the
taps gate with its own branch buffer. The taps region's centroid lies in the
tap SRAM's south keep-out, so the trunk puts the gate and its buffer side by
side in the few rows below it, both fixed, and repair then upsized the gate
to ICGx3 into the buffer, which the legalizer may not move. The post-CTS
step now frees a fixed cell that overlaps another fixed one for the
legalization and fixes it again. On releases 1.0 and 1.1 and the grade,
which have no such overlap, the final DEFs were rebuilt byte for byte.

The spare check then failed its region rule: by the majority of the 16
nearest core_clk flops, the ungated region held no group, while the grid had
a group within 14.3 um of every ungated flop. A count by majority says
little about a region that is spread in rows along two edges, so the rule
now asks that every region's farthest flop be within 17.5 um of a group, and
reports the count. A damaged layout with the west quarter's groups removed
fails it.

The sign-off of the second layout passed 29 checks, and only the record
failed, because ``runs/signoff.csv`` had no row for the derivative yet::

  figures: bench_frame_cycles=18429 synth_cells=46124 die_area_um2=16330 core_area_um2=15774
           cell_area_um2=8183.6 wire_length_um=3.1523e+05 power_mw=53.382 period_ns=0.889
           setup_slack_ns=0.047171 hold_slack_ns=0.010422
  SIGNOFF FAIL ceibo_iqc_compact (not signed off): 29 passed; failed: record

================================  ==================
own check, second layout          result
================================  ==================
gates, SS                         132.8 to 160.9 ps
pass-through flops, SS            271.6 to 321.0 ps
insertion, SS                     331.8 ps
skew, SS                          61.7 ps
port registers from the mean      8.0 ps (SS)
gated share                       98.0%
SLVT                              3.2%
utilization, final                69.4%
spare cells                       12 of 12 items
================================  ==================

The recorded sign-off was left for the layout of run 024, which also changes
the tap port rows for the Liberty view check.
