005: scope of the ECO's shift-mode hold pass
============================================

After run 004 the ECO's shift-mode hold pass was narrowed, and two tries of
its scope were judged with ``--only slack,electrical,parasitics``.

First try
---------

On run 004's netlist and placement, the pass repaired the reset and ring
ports only. Setup came back to +34.0 ps (a solve lane path), and hold missed
by a hair::

  FAIL  slack   fail hold/shift/FF: -0.00248 ns (at least 0), pt_in_data[448] to
                u_passthru.stage1_data[448]$_DFF_P_/D; 1 of 18734 endpoints miss

In shift mode the pass-through inputs count from the mean scan_clk arrival,
which the short lb_clk and ring_clk trees pull below the mean core_clk
arrival that the flow SDC uses. The flow's hold repair at those inputs
therefore left a few picoseconds too little for shift.

Second try
----------

The pass-through inputs joined the pass. Their paths go straight into the
first pass-through row, with over 200 ps of setup to spare in func, so the
extra buffers cost nothing that matters. tap_ready stays out of the pass,
because its setup is the tightest in the block.

The RTL had changed in the meantime (the sequencer's gate enables), so this
try ran from a new synthesis (45,781 cells) and a new placement. Its clock
balance put every regional gate above the floor, and the ECO added no trunk
pad (earliest gate 150.1 ps late at SS).

==========================  ======================  ======================
figure                      first try               second try
==========================  ======================  ======================
netlist                     run 004's               new RTL, 45,781 cells
worst setup (func, SS)      +34.0 ps (solve lane)   +10.9 ps (tap_ready)
worst hold                  -2.5 ps (shift, FF)     +9.6 ps (func, FF)
cells touched by the ECO    1,029                   2,205
==========================  ======================  ======================

The second try became run 006.
