016: release 1.1, clean-checkout rebuild of both releases with the hand-off
===========================================================================

Release 1.1 is commit 3ce93e5. This run cloned it into an empty folder beside
the locked files and ran, one after the other::

  make signoff NUM_CORES=8 THREADS=8 SIGNOFF_JOBS=4
  make -k handoff THREADS=4
  make -k handoff RELEASE=1.1 THREADS=4
  make -k test-own-checks test-handoff-sdc test-handoff-spef test-clock-report test-pin-order

``make signoff`` built release 1.0 from its frozen sources (synthesis, the
layout flow and its ECO stage), then release 1.1's patched copy, its
synthesis and the clip ECO on release 1.0's final database, ran the whole
sign-off of each configuration and then the project's own checks on each
final layout: the clock targets, gating and SLVT checks, the final
floorplan and scan check, the scan shift through every chain of the final
netlist and the four-state reset run. The target took 52 minutes.

Both final DEFs are the same, byte for byte, as the earlier runs' (sha256
e6ea4bc3... for release 1.0, as runs 011 and 012; 9030f87d... for release
1.1, as run 014), so their figures hold for the releases.

Results
-------

The two sign-offs ended::

  SIGNOFF PASS ceibo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ceibo_iqc-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the run's figures with the row that ``signoff
run --record`` wrote for its configuration and passed (16 of 16). Release
1.1's frozen check passed (7 of 7, the 252 removed gates and the ten new
clock sinks excepted) and its goals passed (8 of 8).

====================================  ==================================  ==================================
step                                  release 1.0                         release 1.1
====================================  ==================================  ==================================
sign-off command                      PASS, 29 passed                     PASS, 30 passed
own clock check at SS and FF          pass: insertion 323.9 ps,           pass: insertion 324.2 ps,
                                      pass-through 268.7 to 316.6 ps,     pass-through 268.8 to 316.7 ps,
                                      skew 56.9 ps                        skew 57.2 ps, new flops 271.6 to
                                                                          315.5 ps (SS)
gating and SLVT checks                pass: 98.2% gated, 2.7% SLVT        pass: 98.0% gated, 2.9% SLVT
final floorplan check                 75 passed, 0 failed                 75 passed, 0 failed
scan shift, final netlist             pass, 16 chains                     pass, 16 chains (chain 10 holds
                                                                          620 flops)
four-state reset run                  pass: RTL, netlist, three random    pass: RTL, netlist, three random
                                      starts                              starts
hand-off views                        every view written, 4.5 minutes     every view written
SDC comparison at SS, func / shift    pass / pass                         pass / pass (largest difference
                                                                          0.35 ps in func)
Liberty view check                    open (listed): tap_ready setup      open (listed): tap_ready setup
                                      7.0 / 5.1 / 4.7 ps at SS/TT/FF      7.0 / 5.0 / 4.7 ps at SS/TT/FF
====================================  ==================================  ==================================

Both ``make handoff`` runs exited 0: the Liberty view check's miss has its
row in signoff/pending, so the target reports it open. The hand-off SPEF of
either release is the sign-off's own extraction of that release's final
layout, copied from the sign-off's folder once its report says SIGNOFF PASS
for the same layout.

Release 1.1's delivered SDCs, read alone in sta, against the sign-off's SDC
with its procedures, on the delivered netlist and SPEF at SS (worst slack in
ps)::

  func mode           setup ref  setup delivered  hold ref  hold delivered  difference
  pass-through in         225.2            224.9      57.4            57.4        0.35
  pass-through out        225.6            225.9     115.0           115.0        0.35
  tap port in              55.0             54.7      47.3            47.3        0.35
  tap port out            188.0            188.4     115.8           115.8        0.35
  loopback in             964.2            964.2      99.8            99.8        0.00
  ring in                4550.7           4550.7      32.4            32.4        0.01
  ring out               4117.5           4117.5     402.1           402.1        0.01

tap_ready's setup slack in release 1.1 is +55.0 ps at SS (the sign-off's
timing, ``u_tap_table.tap_addr[7]``), against +55.6 ps in release 1.0.

Bad cases
---------

``make -k test-own-checks test-handoff-sdc test-handoff-spef
test-clock-report test-pin-order`` exited 0 on release 1.0's final layout and
hand-off: the own checks' four bad cases (a late tap port clock, a weak
trunk, a bypassed gate, every cell SLVT) failed, the SDC comparison's two bad
SDCs failed, the parasitics check took the signed extraction and refused
each of its seven bad inputs (a missing or renamed net, no run, an older
run, another layout, another release, a partial run), the clock report's
three bad cases failed, and the pin order passed as written and failed on
its two damaged copies. The whole run, from the empty folder to the last
bad case, took 62 minutes.

What did not pass
-----------------

Only the Liberty view check, on both releases, for the reason that run 012
gives: one OA332x1 arc on tap_ready's setup path that the router's timer,
the views' writer, times 7 ps slower than OpenSTA. It is the one row of
signoff/pending.
