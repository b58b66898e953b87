038: core-cycle figures of the specification, timing probe
==========================================================

Run 038 ran ``make timing-probe`` at e1507e5 beside run 037, in 123 s. The
probe (``tests/timing_probe/``) is built into copies of the bench of release
1.0 and of release 4.0 (all patches applied), which run the workload test at
ten lb_clk phases (lb_start_ns 0.3 to 1.15), each as it is and with three
idle lb_clk cycles before the beats that end chips 1 and 63, and the single
test once. The benches passed in every run. The figures count core_clk edges
after the rising lb_clk edge that carries the sample::

  figure, core_clk edges                                 release 1.0   release 4.0              expected
  last sample to the stream's last tap word                 483..484      483..484              483..484
  sample 511 to its take                                        7..8          7..8                  7..8
  sample 16383 to its take                                      7..8          7..8                  7..8
  solve read of element e after chip 63, less 4e            135..136      135..136              135..136
  next first pass at element e after chip 63, less 2e       288..290      577..585   288..290 / 577..585
  solve read to first pass at element 63                      25..26      314..321     25..26 / 314..321
  interlock hold cycles per run                                    0             0                     0
  tap_busy low, last sample to stream end                          0             0                     0
  tap_busy low during passes, per run                              0             0                     0

  TIMING PROBE PASS

The take comes 8 edges after the beat's lb_clk edge when that edge falls
667 ps or more after a core_clk edge, and 7 otherwise. The figures that the
specification quotes (sections Solve, stream and skip and Units and size)
are these. The check fails when a figure leaves its range: with 482 expected
for the first row it ended ``TIMING PROBE FAIL``, and a missing or empty
probe log fails it too.

The benches are compiled at -O0, because release 4.0's bench holds one C++
file of 7 MB that took about 40 minutes at the default -Os. Every probe log
was the same at both levels. Neither CI nor ``make signoff`` runs the probe.
