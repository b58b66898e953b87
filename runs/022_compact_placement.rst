022: the compact derivative's first placement and global route
==============================================================

Run 022 placed release 1.1's synthesis in the compact outline and judged it
at placement and global route before any detailed routing, at commits
db1484f to 77b20b0 with the changes below::

  make GRADE=compact place NUM_CORES=8 THREADS=8
  make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=compact .../5_1_grt.odb
  STRIP_ODB=... scripts/strip_density.tcl
  CENSUS_ODB=.../3_5_place_dp.odb CENSUS_BOUND=50 scripts/timing_census.tcl

Strips
------

A first try still had the released pin script and no spare cells, with a
28.5 um channel. The placed strips were between 59% and 72% dense. The tap
column's rows (above and below the tap SRAM) hold 266 um2 in 370 um2 of
free rows, where release 1.1 had 333 um2 in 504, so part of that logic moves
into the solve and east strips, which therefore got the width left over. The
channel was then sized again with the leakage SRAM counted, at 29.5 um from
SRAM to SRAM. With the derivative's own pin step and the spare cells, the
global placement gave these densities (cells by centre over free area)::

  strip          width  cells um2  free um2  density
  west           41.79     2995.9    4423.5    67.7%
  west column    12.36      263.3     378.7    69.5%
  channel        25.93     1366.4    2348.5    58.2%
  east column    12.36      266.4     378.7    70.3%
  solve          21.34     1531.8    2258.2    67.8%
  tap column     20.72      250.6     369.6    67.8%
  east           14.54     1036.6    1539.3    67.3%

The macro sites snap to the 2.16 um grid and halfway between M5 tracks, so
the built channel is 0.43 um wider and the solve strip 0.66 um narrower than
the chosen widths. The floorplan check passed 75 items, with 66.4%
utilization at placement, 29.93 um of channel and 7.96 um north of the tap
SRAM's keep-out.

Timing at placement
-------------------

At SS with placement estimates and ideal clocks, no endpoint was below 0 and
36 were below +50 ps (correlator +33.5, tap port rows behind tap_ready
+40.5, solve lane +43.6). Release 1.0's placed layout, on which release 1.1
was built, had one endpoint below 0 (tap_ready, -4.6 ps) and 100 below
+50 ps, so the shorter wires pay for the denser rows.

Global route
------------

The first global route ended with 7 gcell edges one track over the adjusted
capacity on M6, and after the flow's repairs with 2, each with free tracks.
The report put every one at the west tone column's pin edge (x 51.9 to 53.0,
y 24 to 38). The nets there are pin nets of u_acc_tone0 whose other end is
west of the column: 836 of the 2,247 connections of that SRAM were on the
far side in release 1.0's placement too, and they cross the column on M6,
the only horizontal layer over it. Four tries:

======================================================  ==================  ==============
try                                                     M6 edges over, end  setup, GRT (ps)
======================================================  ==================  ==============
placement density 0.74                                  7, then 2           +30.5
region reserve over the SRAMs                           492                 +36.0
M5 to M7 reserve 0.15 instead of 0.25                   5                   +35.2
100 rip-up rounds instead of 30                         7, then 2           +30.5
placement density 0.70                                  4, then 2           +31.6
======================================================  ==================  ==============

The region reserve took capacity away instead of giving it, and more rounds
changed nothing, so both were dropped. The smaller reserve on the upper
layers only moved the overflow. Density 0.70, which keeps about the released
ratio of target density to placement utilization (0.60 at 56.1% there,
0.70 at 66.6% here), halved it and was kept. The 2 edges left have free
tracks, and detailed routing was started on that (run 023).

Not checked here: hold, the clock tree and power, which run 023 judged.
