036: the six layouts from the mended register file, first builds and trials
===========================================================================

Run 036 built all six layouts at 35791a0 (the register file whose answer
register has no reset) and the commits after it, in clones of their own,
with ``make finish``, ``clip-finish``, ``GRADE=1250 finish``, ``GRADE=compact
finish stall-finish`` and ``GRADE=lowpower finish`` at NUM_CORES=8 THREADS=8,
and judged them in parts with ``signoff run ... --only``. The answer flops
lose their synchronous reset (``u_regs.ring_rdata[*]$_DFFE_PP_`` instead of
``$_SDFFE_PP0P_``), so every synthesized netlist changes and every layout is
new. Each layout took two to five minutes.

ECO route markers
-----------------

Release 2.0's ECO stage stopped in extraction::

  [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.
  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The three markers sit on one net (_011474_, an INVx1 to wdata_in[59] of
u_despread.u_acc_tone2) at the SRAM's west pin edge, where the via's M4
enclosure meets the macro's supply bar. Release 1.0's ECO route left the
same kind of markers on _040159_ at the same macro, with no short, so it
finished and would have reached sign-off with them. The main route has the
cure for this (``flow/route_markers.tcl``), and the ECO had none. ECO runs
now go through ``flow/eco_markers.tcl``, which runs the locked
``flow/eco.tcl`` unchanged and follows its detailed route with the same
re-route of the marked nets alone::

  eco markers: 1 nets routed again: _011474_       (release 2.0)
  eco markers: 1 nets routed again: _040159_       (release 1.0)

Both then had no marker (``5_4_eco_drc_again.rpt``). Releases 3.0 and 4.0
had none to start with, and their final DEFs were the same with and without
the wrapper.

Release 1.1's plan
------------------

``make clip-except`` on the new release 1.0 gave 1,122 copied gates, 10 new
registers, 333 gates left dead and 817 leaf nets, against 1,005, 10, 252 and
818 before. The read multiplexer's cone of the nine answer bits grew from 431
to 552 gates, because without the reset the synthesis shaped it anew. The
exception list and the goals (at most 1,192 cells added, exactly 333
removed, at most 2,650 nets rerouted) were set from this plan before the
ECO ran. The ECO then gave 1,152, 333, 0, 0 and 2,612, and its frozen, equiv
and lvs checks passed.

Release 3.1's mapping
---------------------

The locked mapping names nets of release 3.0's synthesis (_048665_, net5012,
_046684_ and so on), which the new netlist names otherwise or not at all.
Each reused net was found again from the registers that the RTL names, and
its function was checked by evaluating its cone on random inputs against
the RTL's expression (for example _028164_ equals ~(access_address == 0x040)
on every vector). The new mapping, ``eco_stall/mapping_mended.txt``, took
five routed trials:

====  =====================================  ======================  =================  ======  ===========================
try   set term, reset term, clock leaf       setup SS (flow, ps)     worst hold (ps)    nets    what decided
====  =====================================  ======================  =================  ======  ===========================
1     net9689, net1783, leaves 28 and 27     34.1 (port_last)        not judged         20 a    hold9951 slowed to 69.6 ps
2     net4561, net1783, leaf 27              51.9                    0.5, shift FF      20      sticky bit's shift hold
3     net4561, net1783, leaf 26              51.7                    0.4, shift FF      21      the same
4     net9871 after hold10133, net1783, 26   40.8 (read pointer)     9.5, shift FF      20      router patched _020575_
5     net9871, rst_core's QN, leaf 26        41.0 (read pointer)     9.5, shift FF      19      kept
====  =====================================  ======================  =================  ======  ===========================

a. The ECO stage's own count of nets whose pins changed.

Leaf 27, nearer to group g014, was dropped because it clocks pass-through
flops. In tries 2 to 4 the sign-off counted 20 or 21 nets rerouted against
the ECO's ceiling of 19. In try 4 they were the mapped 19 and _020575_, whose
wire the router patched beside net1783's new branch at (95.07, 28.77) um. A fourth variant
of try 4 that moved the OA332's output instead of the AO32's input gave the
same 20. With the reset term from rst_core's own QN nothing else is touched.
The frozen, timing and spare-cell checks passed on try 5 (``make
GRADE=compact check-spare-cells-stall``: 14 passed, and the 18 damaged cases
failed as expected once four of them named the new spares and flop names).

The locked ``eco_stall/mapping.txt`` stays as it was, for release 3.0's
layout before the mend, and the build no longer reads it. It runs at
da4e11e.

Sign-off parts
--------------

On the first builds (release 1.0 before the marker re-route, the others as
kept), every group that ran passed but goals, which a partial run fails for
want of the bench's figure:

==============  ===================================================  ==========================
release         groups                                               result
==============  ===================================================  ==========================
1.0             timing                                               pass (431 s)
1.1             timing; logic, frozen, layout, decks                 pass; pass but goals
2.0             frozen, timing, layout, decks                        pass (partial)
3.1 (try 2)     logic, frozen, timing, layout, decks                 pass but goals (20 nets)
4.0             timing                                               pass (432 s)
==============  ===================================================  ==========================

What was not run here is left to run 037: the bench, coverage, mutants and
gate simulation of every release, the record checks, and the own checks
but release 3.1's clock and spare checks.
