026: release 3.1's metal-only ECO, first routes and partial sign-offs
=====================================================================

Run 026 built release 3.1's layout from release 3.0's final database (run
024's, rebuilt byte for byte, DEF accd8c30...) and judged it in parts while
the bench was being written::

  make GRADE=compact stall-finish NUM_CORES=8 THREADS=8
  signoff run signoff/ceibo_iqc_compact_stall.toml --only logic,goals -v --out build/signoff-stall-logic -j 4
  signoff run signoff/ceibo_iqc_compact_stall.toml --only frozen -v --out build/signoff-stall-frozen -j 4
  signoff run signoff/ceibo_iqc_compact_stall.toml --only timing,layout,decks -v --out build/signoff-stall-phys -j 4
  make GRADE=compact check-clock-targets check-gating check-vt check-floorplan-final scan-shift (release 3.1's files)
  make GRADE=compact stall-path-slacks

The ECO stage takes about 10 s, detailed routing included, and finishing
with the GDS merge 14 s.

Set term
--------

The first route took the set term from _010213_, the inverted copy of the
port load enable that also feeds tap_valid and the read pointer. The AO32
input and about 8 um of wire slowed that INVx1 from 20.6 to 28.2 ps, and the
read pointer, tap_ready's worst endpoint, lost 8.6 ps on the flow's timing::

  eco: start slow setup 42.2 ps, hold 29.0 ps
  eco: routed slow setup 33.6 ps, hold 29.0 ps

The mapping now takes net5012, the second inverter's output (port_load, one
load), with a spare inverter for the polarity. The port_last multiplexer that
it feeds had 70.2 ps of slack at SS against the read pointer's 50.6 ps, and
the flow's worst setup after the route stayed where it was::

  eco: routed slow setup 42.3 ps, hold 29.0 ps
  eco: routed fast setup 181.4 ps, hold 9.8 ps

Logic and frozen
----------------

The ECO's netlist equals the resynthesized patched RTL register by register,
the two spare flops matched to u_regs.status_clear_stall and
u_sequencer.stall_sticky::

  PASS  equiv        6 of 6 items passed, 75 s
  PASS  frozen       5 of 5 items passed, 84 s
  figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

The 19 rerouted nets are exactly those whose pins the mapping changes. The
goals item failed in that run only because a partial run measures no bench
or die figures. With M1 in the frozen layers the check failed on 18 new M1
to M2 vias, one on each changed pin, so M1 stays out of the layers::

  fail layer/M1: 18 changes: _010388_ (VIA12 new at 107.379 13.581), _046684_ (VIA12 new at 89.397 7.749), ...

Timing, layout and decks
------------------------

Every item of those groups passed (16 checks, antenna not applicable), in
13.6 minutes. Against run 024:

==============================  ========================  ========================
figure                          run 024                   run 026
==============================  ========================  ========================
setup func SS / TT / FF (ps)    +52.3 / +142.5 / +184.4   +52.4 / +142.5 / +184.4
hold func SS / TT / FF (ps)     +29.0 / +16.7 / +8.9      +29.0 / +16.7 / +8.9
setup shift SS (ps)             +4,340.2                  +4,340.2
hold shift FF (ps)              +6.5                      +6.5
timed endpoints                 38,874                    38,882
power TT (mW)                   53.23                     53.24
IR drop                         0.96%                     0.96%
wire length (mm)                317.5                     317.6
router and deck markers         0                         0
==============================  ========================  ========================

The project's clock check passes with the two new sinks (8,559 flops): skew
65.2 ps, insertion 317.2 ps, and the tap_ready port group now holds 143
registers, the sticky flop the latest at 314.0 ps, 9.5 ps after the mean of
304.5 ps at SS (4.6 ps at FF). The gated share is 7,384 of 7,533 core_clk
flops (98.0%), SLVT 2.8%, the floorplan check 75 of 75, and the scan shift
passes on all 16 chains, chain 2 with 613 flops.

Not run here: the bench, coverage, mutants and gate simulation (the bench's
patches were not written yet), the lock, design and record checks, and the
hand-off.
