Layout runs
===========

Each run below went from the synthesized netlist to GDS, or as far as it
got, with ``make finish NUM_CORES=8``, and was judged by the sign-off command
and the project's own checks (``make own-checks``). A record of each run that
decided something sits beside this file. ``signoff.csv`` holds the figures
that the sign-off command's record check compares against, and is written by
``signoff run --record``.

Setup and hold are the worst slack over both modes and all three corners at
sign-off, except where noted. TNS is the total of the negative setup slack.
Overflow is the global router's final count of overflowing gcell edges. DRC
is the router's count plus the kit deck's, and area is the standard-cell area
without fill, decap and taps.

=====  ==================  ===================  ========  ========  =========  ========  =====  ========  ======
run    commit              stage reached        WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area um2  cells
=====  ==================  ===================  ========  ========  =========  ========  =====  ========  ======
001    74a94e8             detailed route       +40.6 a   0         n/a        0         1,520  n/a       n/a
002    74a94e8 + fix       full sign-off        +29.7     0         -46.5      0         0      7,991     54,455
003    0fbf83b + changes   GDS, timing only     +2.9      0         +10.0      n/a       0 b    n/a       n/a
004    6e51d87 + changes   full sign-off        -23.3     -23.3     +7.2       n/a       0      7,978     54,408
005    6e51d87 + changes   GDS, timing only     +34.0     0         -2.5       n/a       0 b    n/a       n/a
006    6e51d87 + changes   full sign-off, PASS  +10.9     0         +9.6       6         0      8,026     54,961
007    eb93660             full sign-off, PASS  +10.9     0         +9.6       6         0      8,026     54,961
008    c899197 + changes   GDS, timing only     +50.4     0         +8.7       2         0 b    n/a       n/a
009    4389ca0 + changes   GDS, timing only     +49.5     0         +6.9       3         0 b    n/a       n/a
010    4389ca0             GDS, clock only      n/a       n/a       n/a        3         0 b    n/a       n/a
011    aedf383             full sign-off, PASS  +49.5     0         +6.9       3         0      8,042     54,886
012    9b9765a             full sign-off, PASS  +49.5     0         +6.9       3         0      8,042     54,886
013    1bd5b9a + changes   ECO, timing only     +15.9     0         +6.8       n/a       0 c    n/a       n/a
014    1bd5b9a             ECO, full sign-off   +33.9     0         +6.8       n/a       0      8,111     55,652
015    1bd5b9a + changes   ECO, timing only     +22.6     0         +6.8       n/a       0 c    n/a       n/a
016    3ce93e5             ECO, full sign-off   +33.9     0         +6.8       n/a       0      8,111     55,652
017    13d4c5f             detailed route       +34.0 a   0         n/a        5         25     n/a       n/a
018    724e72c             GDS, sign-off part   +43.1     0         +9.5       5         0 b    8,135     55,834
019    724e72c             releases, GDS        n/a       n/a       n/a        3         0 b    n/a       n/a
020    e83944f             full sign-off, PASS  +43.1     0         +9.5       5         0      8,135     55,834
021    06ff30d             3 sign-offs, PASS    +43.1 d   0         +9.5 d     5 d       0      8,135 d   55,834 d
022    77b20b0 + changes   global route         +31.6 a   0         n/a        2         n/a    n/a       n/a
023    371063e             full sign-off        +47.2     0         +10.4      2         0      8,184     56,285
024    3be06da             full sign-off, PASS  +52.3     0         +6.5       2         0      8,184     56,243
025    a42ac98, feb7e96    4 sign-offs, PASS    +52.3 e   0         +6.5 e     2 e       0      8,184 e   56,243 e
026    43f7aca             ECO, sign-off parts  +52.4     0         +6.5       n/a       0      8,184     56,243
027    1e46958             5 sign-offs, 4 PASS  +52.4 f   0         +6.5 f     n/a       0      8,184 f   56,243 f
028    19660e9, 5e15de5    ECO, full, PASS      +52.4     0         +6.5       n/a       0      8,184     56,243
029    a19805f             hand-off 3.1, PASS   n/a       n/a       n/a        n/a       n/a    n/a       n/a
030a   a19805f             stopped, 2 PASS      n/a       n/a       n/a        n/a       n/a    n/a       n/a
030    33e47d3             5 sign-offs, PASS    +52.4 f   0         +6.5 f     n/a       0      8,184 f   56,243 f
031    3d500b7             full sign-off        +56.8     0         +8.8       1         0      8,639     59,586
032    deef712, ec15a79    GDS, clock only      n/a       n/a       n/a        n/a       0 b    n/a       n/a
033    c1f5f9f, 607ea28    full sign-off, PASS  +42.4     0         +9.9       4         0      8,537     57,735
034    45d668b             6 sign-offs, PASS    +42.4 g   0         +9.9 g     4 g       0      8,537 g   57,735 g
035    45d668b, c4868c2    hand-off 4.0, PASS   n/a       n/a       n/a        n/a       n/a    n/a       n/a
036    35791a0 to fec897b  6 layouts, parts     n/a       n/a       n/a        n/a       0      n/a       n/a
037    fec897b             6 sign-offs, PASS    +48.1 h   0         +6.5 h     5 h       0      8,504 h   57,914 h
038    e1507e5             timing probe, PASS   n/a       n/a       n/a        n/a       n/a    n/a       n/a
039    fec897b, bdb521d    hand-offs            n/a       n/a       n/a        n/a       n/a    n/a       n/a
040    a23694e, 12b52a1    4.0 sign-off, PASS   +30.5 i   0         +10.0 i    10 i      0      8,591 i   58,536 i
=====  ==================  ===================  ========  ========  =========  ========  =====  ========  ======

a. The global router's own estimate. The run stopped before extraction.

b. The router's count only. The DRC deck did not run.

c. The router's count after the ECO's incremental route. The DRC deck did not run.

d. The 1.25 GHz grade's figures; releases 1.0 and 1.1 repeat runs 011 and 014.

e. The compact derivative's figures; releases 1.0, 1.1 and 2.0 repeat runs 011, 014 and 018.

f. Release 3.1's figures; releases 1.0 to 3.0 repeat runs 011, 014, 018 and 024.

g. Release 4.0's figures; releases 1.0 to 3.1 repeat runs 011, 014, 018, 024 and 026.

h. Release 4.0's figures; all six layouts are built from the mended register
   file, and their figures are in the run's record.

i. Release 4.0's figures, with every tap port multiplexer split; release
   3.0 was rebuilt to its hash, and releases 1.0 to 3.1 repeat run 037.

Runs 022 to 024 are the compact derivative (release 3.0): its first
placement and global route with four tries at the last overflow
(``022_compact_placement.rst``), its first routes and sign-offs
(``023_compact_route.rst``; the table gives the second layout, whose
sign-off lacked only the record row) and the layout that was signed off,
with the tap port rows split and the last router markers moved away by the
ECO stage (``024_compact_signoff.rst``). Run 025 rebuilt and signed off
all four layouts from a clean checkout of a42ac98 with ``make signoff``; the
derivative's part ran again at feb7e96 in the same clone, once its target
built its design description (``025_four_layouts.rst``). All four DEFs are
those of runs 011, 014, 018 and 024.

Each run took the flow and checks of its commit plus the changes that its
record and the ones before it describe. Run 006 also held an RTL change to
``iqc_sequencer.sv`` that was not yet committed. Run 005 is the first of the
two tries in its record, and the second try is run 006. The global router of
run 006 ended with six overflowing gcell edges, which detailed routing
cleared. Run 007 rebuilt everything from a clean checkout of eb93660, the
commit that holds run 006's changes, and gave the same figures.

Runs 008 to 011 are the closure of the clock and timing margins, in one
record (``008_closure.rst``). Runs 008 and 009 were judged with
``signoff run --only slack,electrical`` and the project's clock check, run
010 with the clock check alone. Run 009 held the clock balance that commit
aedf383 made final, and its DEF is the same as run 011's. Run 011 wrote the
figures in ``signoff.csv`` (``signoff run --record``). Run 012 is release
1.0, rebuilt from a clean checkout of 9b9765a with ``make signoff`` and
``make handoff``; its DEF is the same as run 011's.

Runs 013 to 015 are release 1.1's functional ECO on release 1.0's final
database (``013_clip_eco.rst``), which has no global route of its own, so
overflow does not apply. Run 014 is the layout of release 1.1, judged with
the whole sign-off of its configuration (``signoff/ceibo_iqc_clip.toml``).
Its first full run failed only the record check, which had no row for the
configuration yet, and the next run of the same layout wrote that row
(``signoff run --record``).

Run 016 is release 1.1, rebuilt with release 1.0 from a clean checkout of
3ce93e5 with ``make signoff``, both hand-offs and the bad cases of the
checks that need the final layout (``016_release_1_1.rst``). Both sign-offs
passed, and its DEFs are the same as runs 011 and 014, so its row repeats
run 014's figures; release 1.0's are run 012's. Before it, the same
``make signoff`` in a working copy of aa8cf26 with the testbench
patch not yet committed gave the same two DEFs and SIGNOFF PASS for both; it
decided nothing that run 016 does not show, so it has no row of its own.

Runs 017 to 021 are the 1.25 GHz grade, ``ceibo_iqc_1250``, a new
implementation of release 1.1's RTL at 800 ps (``017_g1250_census.rst``,
``020_g1250_signoff.rst``). Run 017 stopped with 25 router markers at two
SRAM pin edges, and run 018 is the same run with the reroute of marked nets,
judged by the sign-off's timing, logic and layout groups. Run 019 rebuilt
releases 1.0 and 1.1 from a clean clone of the commit that shares the
period-parameterized constraints and the routing hook, and both DEFs are
those of runs 011 and 014, so its row gives no figures of its own. Run 020
is the grade's full sign-off of run 018's layout, which wrote the grade's
row in ``signoff.csv``, with its own checks and hand-off. Run 021 rebuilt and signed off all
three layouts from a clean checkout of 06ff30d with ``make signoff``
(``021_three_layouts.rst``), and all three DEFs are those of runs 011, 014
and 018.

Run 026 is release 3.1's metal-only ECO on release 3.0's final database
(``026_stall_eco.rst``), with its first route, which took the set term from
the wrong leaf, and the sign-off's logic, frozen, timing, layout and decks
groups run in parts before the bench was written. An ECO has no global route
of its own, so overflow does not apply.

Run 027 rebuilt all five layouts from a clean checkout of 1e46958 with
``make signoff`` (``027_five_layouts.rst``). Releases 1.0 to 3.0 passed with
the DEFs of runs 011, 014, 018 and 024, and release 3.1's layout is run
026's. Its sign-off failed only the bench items, since that commit held
release 1.1's bench, and the record check.

Run 028 signed off release 3.1 with its patched bench at 19660e9
(``028_stall_signoff.rst``) and wrote its row in ``signoff.csv``.

Run 029 wrote release 3.1's hand-off at a19805f from run 028's sign-off run
(``029_stall_handoff.rst``), with every check of the views and their damaged
cases passing, and tried OpenSTA's model writer again for the
``handoff_models`` row, whose output hold arcs stayed 18 to 27 ps
optimistic. It built no layout, so its row gives no layout figures.

Run 030 rebuilt and signed off all five layouts from a clean checkout of
33e47d3 with ``make signoff`` (``030_five_layouts.rst``): SIGNOFF PASS for
each, every own check passing, and every DEF that of runs 011, 014, 018,
024 and 026. The hand-offs of all five releases were written from its
build. A first clean run at a19805f was stopped after releases 1.0 and 1.1
had passed, because the checks changed; its row is 030a, and its record is
part of run 030's.

Runs 031 to 033 are release 4.0, the low-power release. Run 031 built its
first layout and signed it off with every check passing but the record, at
42.942 mW, with the held result's flops late and more hold buffers than
release 3.1 (``031_lowpower_first.rst``). Run 032 moved the leaf gates to
their arrivals in two steps, judged by the project's clock check alone
(``032_lowpower_clock.rst``). Run 033 added the scan chains stitched gate by
gate and signed release 4.0 off with its record row, at 43.103 mW
(``033_lowpower_signoff.rst``). The global router ended both with
overflow on M6 alone (1 and 4 gcell edges), which detailed routing cleared.

Run 034 rebuilt and signed off all six layouts from a clean checkout of
45d668b with ``make signoff`` (``034_six_layouts.rst``): SIGNOFF PASS for
each, every own check and damaged case passing, and every DEF matching its
committed hash, that of runs 011, 014, 018, 024, 026 and 033.

Run 035 wrote release 4.0's hand-off from run 033's sign-off run
(``035_lowpower_handoff.rst``), after its SDCs moved to the sign-off's own
timer, with every check passing and release 3.1's hand-off unchanged.

Runs 036 to 039 are the layouts from the mended register file: trials of
each release's rebuild (``036_mended_layouts.rst``), the clean rebuild and
sign-off of all six at fec897b (``037_six_layouts.rst``), the timing probe
(``038_timing_probe.rst``) and the hand-offs of all six
(``039_handoffs.rst``).

Run 040 traced release 4.0's pessimistic tap_ready arc in its Liberty
views to the tap port multiplexers that release 3.0's floorplan step kept,
split all of them with a step of release 4.0's own, and rebuilt, signed off
and handed off release 4.0 from a clean checkout of a23694e, with release
3.0 rebuilt to its hash (``040_lowpower_split.rst``). The global router
ended with 10 overflowing gcell edges on M6, which detailed routing
cleared.
