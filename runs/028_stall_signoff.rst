028: release 3.1 signed off with its bench
==========================================

Run 028 judged release 3.1's layout (DEF 2c023c49..., as runs 026 and 027)
at commit 19660e9, whose copy of the sources holds the patched bench, and
wrote its row in ``signoff.csv``::

  make stall-sources stall-synth
  signoff run signoff/ceibo_iqc_compact_stall.toml --record --out build/signoff/ceibo_iqc_compact-stall -j 4

It took 2,060 s and ended::

  SIGNOFF PASS ceibo_iqc_compact-stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in the run that writes the row.

The bench passed its 18 items, line and branch coverage are 99.9% and
99.8%, and 28 of 30 mutants (18 of 20 in control logic) are caught. The two
survivors of each kind are release 1.1's gate-only mutants. Gate simulation
passed 24 of 24, on the resynthesized netlist and on the ECO's final
netlist. The ECO's goals hold with no cell added, removed, moved or resized
and 19 nets rerouted. The timing, layout and decks figures are run 026's.

CI on a clean clone of 19660e9 passed 28 of 28 steps in 1,148 s (19.1
minutes), with release 3.1's bench, coverage and mutants (349 s) and its
cases in place of release 1.1's bench run and clear probe, which moved to
make signoff. Not run in this record: the stall probe with its damaged RTL
copies (``make test-stall-probe``, in make signoff) and the hand-off of
release 3.1.

Repeated at 5e15de5
-------------------

The stall probe then showed two weaknesses of that bench: the ring reset
test let random holds set the bit again before its read, so a copy whose
ring reset clears the bit passed the port checks, and a copy that decodes
the clear from bit 10 hung until the watchdog. Commit 5e15de5 runs the rest
of that stream without holds and caps the clear wait at 400 cycles. The
same sign-off command at 5e15de5 gave SIGNOFF PASS ceibo_iqc_compact-stall
again (29 passed, 1,895 s), the record row unchanged, and ``make
test-stall-probe`` failed all seven damaged RTL copies with their own
messages. CI on a clean clone of 5e15de5 passed 28 of 28 steps in 1,010 s.
