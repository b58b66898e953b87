Ceibo-IQC integration notes
===========================

``ceibo_iqc`` is one flat ASAP7 block of 160.272 x 114.480 um, clocked by
core_clk at 889 ps, or at 800 ps in the 1.25 GHz grade, ``ceibo_iqc_1250``
(release 2.0), which has the same outline and pins. The compact derivative,
``ceibo_iqc_compact`` (release 3.0), is the same block at 889 ps in
151.200 x 108.000 um, with the pins in the same order on every edge (see
Compact derivative at the end). Release 3.1 is release 3.0 changed in metal
only, to add the status bit STATUS.stall (see Metal-only change at the end).
It sits in the chip between the beamformer above it and
the element compensators below it. The 513-bit pass-through bus enters on the
north edge and leaves on the south edge two core_clk cycles later, straight
below, and the tap port leaves on the south edge too. The loopback comes in on
the west edge, and the register ring and scan on the east edge. The ports and
their behaviour are given in the interface specification. These notes cover
what the chip needs to place, feed, clock and time the block.

Every release's layout is built from the register file whose ring answer
has no reset (run 037), with the outline, pins and pin order that each
release had before, which the sign-off's frozen and pin order checks hold.
The figures below come from hand-offs and layout runs before run 037, on the
layouts before that, unless they name run 037, 039 or 040. The views of a
release must be written again from its new layout with ``make handoff``, and
run 039 wrote those of all six (every SDC within 0.00 ps of the sign-off at
every port, the Liberty views as its record gives), and run 040 those of
release 4.0's layout with every tap port multiplexer split.

The hand-off
------------

``make handoff`` writes every view of a release from its final routed
database. The views are written by sessions of the router from that database.
The GDS and the chain list are copied from the same layout run, and the SPEF
from the sign-off run of that layout, so all of them describe one layout.
Release 1.0 is the default, ``make handoff RELEASE=1.1`` writes release
1.1, the clip ECO, ``make handoff RELEASE=2.0`` the 1.25 GHz grade,
``make handoff RELEASE=3.0`` the compact derivative, ``make handoff
RELEASE=3.1`` its metal-only change and ``make handoff RELEASE=4.0`` the
low-power release:

=======  ==============================================  =========================================  =========================
release  layout (in build/flow/results/asap7/ceibo_iqc)  sign-off run                               views
=======  ==============================================  =========================================  =========================
1.0      ``base/``                                       ``build/signoff/ceibo_iqc``                ``build/handoff``
1.1      ``clip/``                                       ``build/signoff/ceibo_iqc-clip``           ``build/handoff-clip``
2.0      ``g1250/``                                      ``build/signoff/ceibo_iqc_1250``           ``build/handoff-1250``
3.0      ``compact/``                                    ``build/signoff/ceibo_iqc_compact``        ``build/handoff-compact``
3.1      ``stall/``                                      ``build/signoff/ceibo_iqc_compact-stall``  ``build/handoff-stall``
4.0      ``lowpower/``                                   ``build/signoff/ceibo_iqc_lowpower``       ``build/handoff-lowpower``
=======  ==============================================  =========================================  =========================

===============================  ============================================================
file                             content and how it is made
===============================  ============================================================
ceibo_iqc.gds                    the final GDS of the layout flow, copied once the sign-off
                                 run is found to be of this layout
ceibo_iqc.lef                    abstract (``write_abstract_lef -bloat_occupied_layers``):
                                 the outline, every pin, and M1 to M7 blocked over the block
ceibo_iqc.v                      gate netlist without fillers, decaps and taps, for timing
                                 and simulation (``write_verilog``)
ceibo_iqc.pg.v                   gate netlist with every cell and the VDD and VSS
                                 connections, for LVS at the chip
                                 (``write_verilog -include_pwr_gnd``)
ceibo_iqc_SS.lib, _TT, _FF       one Liberty cell per corner (``write_timing_model``), each
                                 written in a session that has only that corner loaded,
                                 without the 5% OCV derate (see the derates below)
ceibo_iqc_SS.spef, _TT, _FF      the sign-off's own extraction of the final DEF, copied from
                                 its run (see below), for flat timing
ceibo_iqc.func.ss.sdc,           functional mode constraints in plain SDC, one file per
.func.tt.sdc, .func.ff.sdc       corner, with the project's constraint files written in
                                 place, and each port budget written out with the clock and
                                 reference pin that the sign-off's procedures give on this
                                 layout at that corner; nothing is sourced. Releases 3.0 to
                                 4.0 name them ``ceibo_iqc_compact.*``
ceibo_iqc.shift.ss.sdc,          scan shift constraints, one file per corner, written the
.shift.tt.sdc, .shift.ff.sdc     same way
pin_order.csv                    pin order along the north and south edges (see below)
ceibo_iqc.chains.txt             the scan chain list of the layout flow, copied
===============================  ============================================================

The sign-off's SDCs take their port budgets from procedures of the sign-off
command (``at_mean_arrival``), which measure the clock tree of the session's
layout. The chip's timing tool does not have them, so the delivered SDCs
hold what they set instead. A session of OpenROAD, the sign-off's own
timer, loads the final DEF with the delivered SPEF and the sign-off's copies
of the libraries, and runs the sign-off's SDC command by command. A command that calls a procedure, reads a variable or
runs other Tcl is written as the SDC commands that it made, after a comment
that quotes it. Every other command is written as it stands, with its
comment. Each budget on core_clk, ring_clk and scan_clk thus reads, for
example, ``set_input_delay -clock core_clk -reference_pin [get_pins {...}]
-max 400 [get_ports {pt_in_valid pt_in_data[*]}]``. The reference pin is the
clock pin of the register nearest the mean clock arrival, and the clocks are
propagated (``set_propagated_clock``), as the procedures set them. The header
of each SDC names the registers, which change with every layout. The SDCs
keep the sign-off's derates (see below).

The sign-off times each corner in a session of its own, so its procedures
take the register nearest that corner's mean. Every release is delivered the
same way: one SDC per mode and corner, each resolved in a session that loads
only that corner, and its first line names the corner (``# ceibo_iqc func
mode constraints (ps, fF) at corner SS, ...``). The chip times the block at
SS with ``ceibo_iqc.func.ss.sdc`` and ``ceibo_iqc.shift.ss.sdc``
(``ceibo_iqc_compact.*`` in releases 3.0 to 4.0), at TT with the ``.tt``
files and at FF with the ``.ff`` files. A chip run that loads several corners
in one session must give each corner its own file, since the files budget
the same ports from different registers. One SDC per mode for all three
corners, resolved with SS, TT and FF loaded together, takes the register
nearest the mean at every corner at once, which missed the sign-off's
budgets at SS by 1.27 ps on release 3.0 (run 024) and by 1.02 ps on release
1.0's layout from the mended register file (run 039), against the check's
1 ps.

``make handoff`` checks every SDC. Two more sessions of the same timer, with the same
corners loaded, read the sign-off's SDC with its procedures and the
delivered SDC alone, and ``write_sdc`` must give the same commands for both
(3,829 in func on release 1.0, and 3,817 in func and 3,873 in shift at every
corner of release 3.0). Then ``scripts/handoff_compare_sdc.py`` times
the SDC on the delivered netlist and SPEF twice: with the delivered SDC alone
in sta, which has no such procedures, and with the sign-off's SDC and its
procedures in openroad. A per-corner SDC is timed at its own corner, and an
SDC for all corners at SS. The script prints the worst setup and hold slack
of each port group and fails when a port's slack differs by more than 1 ps,
when a port has a path in one session only, or when a group that carries a
budget (pass-through in and out, tap port in and out, loopback, ring in and
out, scan in and out) has no setup path. A per-corner SDC must also name the
corner of the check in its first line. The tables are kept in
``work/checks`` of the views' folder (``sdc_func.ss.txt`` and so on).

A difference comes from the reference pin. On release 1.0, whose SDCs were
resolved with all three corners, the largest difference is 0.40 ps in func
and none in shift. The router's copy of the procedures runs its own code,
and two things set it apart from the sign-off's, which runs in openroad.
First, it knows a macro only from the Liberty attribute ``is_macro_cell``,
which the kit's SRAM views lack, so it counted the SRAMs' clock pins as
sinks. In the first per-corner hand-off of release 3.0 (commit 32d3f8d), with
SS alone loaded, it took ``u_despread.u_acc_leak.u_macro/rclk`` as the
scan_clk reference, 1.75 ps off the sign-off in shift. The per-corner
SDCs are therefore resolved with copies of the three SRAM views that set the
attribute, written by ``scripts/handoff_macro_libs.py`` into ``work/macros``.
Second, its mean arrival differs slightly from the sign-off's, so it may
still take another register a fraction of a picosecond away. The table names
each clock's register in both sessions, and the slacks judge.

For release 3.0, ``make handoff RELEASE=3.0`` at commit 0a99e27, on a new
sign-off run of run 024's layout (final DEF sha256 accd8c3001dd..., SIGNOFF
PASS, 30 passed, 1,365 s), gave these largest differences at any port (ps):

=====  ===========================  ========================  ========================
mode   SS                           TT                        FF
=====  ===========================  ========================  ========================
func   0.62 (pt_out_data[489],      0.17 (pt_in_data[164],    0.17 (tap_ready, setup)
       hold)                        setup)
shift  0.00                         0.00                      0.88 (lb_data[20], hold)
=====  ===========================  ========================  ========================

On the same sign-off run, the earlier SDCs for all three corners gave 0.79 ps
in func and 1.27 ps in shift at SS, as in run 024. In shift the register
nearest the mean at every corner lies 1.27 ps from the one nearest the SS
mean, whether or not the SRAMs are counted. Note that shift at FF keeps only
0.12 ps of the tolerance, because the two copies of the procedures take
different scan_clk registers there.

For release 3.1, ``make handoff RELEASE=3.1`` at commit a19805f, on the
sign-off run of run 028 (final DEF sha256 2c023c497be6..., SIGNOFF PASS, 29
passed), gave these largest differences at any port (ps). The two new flops
move each clock's mean arrival, so some SDCs take another reference register
than release 3.0's (at SS, ``solve_read_element[3]`` for ``[4]``):

=====  ===========================  ========================  ===========================
mode   SS                           TT                        FF
=====  ===========================  ========================  ===========================
func   0.62 (pt_out_data[503],      0.84 (tap_valid, hold)    0.26 (pt_out_data[503],
       hold)                                                  setup)
shift  0.00                         0.41 (pt_out_valid,       0.05 (lb_data[35], setup)
                                    setup)
=====  ===========================  ========================  ===========================

The SDCs are resolved in OpenROAD and not in the router. The router's timer
puts every core_clk arrival 0.2 to 0.4 ps earlier in func mode, from the
slew it gives the clock multiplexer's output, and on release 4.0 at SS it
took as nearest the mean a register whose budgets came out 1.49 ps off the
sign-off's. Resolved in OpenROAD, every budget counts from the sign-off's
own register at every corner, and ``make handoff RELEASE=4.0`` (in the build
of run 033) gave 0.00 ps as the largest difference at any port in both
modes and at all three corners. The tables above for releases 3.0 and 3.1
come from the router's resolution on their layouts before the register
file's mend, and run 039 gives the figures of the views written anew.

``make test-handoff-sdc`` edits copies of a delivered SDC with the cases in
``tests/cases/handoff/``, and the comparison must fail on each: a budget line
removed, a budget counted from the clock port instead of its reference pin,
and for per-corner SDCs, the FF shift SDC handed over for SS and an SS SDC
without its corner line. A case names its mode, the corner of the check
(``# corner:``, SS by default) and the corner whose SDC it edits (``#
from:``, its own by default). A release with one SDC for all corners cannot
run a case that takes another corner's file, and the target says so.

Scan shift holds scan_en, and with it the SE pin of every clock gate, at 1.
OpenSTA then passes no rising edge through the kit's ICG cells, whose arc
from CLK to GCLK carries the condition ``(ENA) + (!ENA * SE)``, so the
registers behind the gates go untimed, while the sign-off times them. The
shift SDC's budgets count from a register behind a gate, so a chip that times
shift mode in OpenSTA must take that condition out of its copies of the SEQ
libraries, or every scan_clk budget times nothing.
``scripts/handoff_gate_libs.py`` writes such copies (in
``build/handoff/work/liberty``), and the hand-off's own checks use them.

The Liberty views are timed in functional mode from the delivered functional
SDC without its ``set_driving_cell`` line and without the four
``set_timing_derate`` lines of the 5% OCV derate. The model would otherwise
count the port driver's delay (about 25 ps on ASAP7) into every arc from an
input, and the chip adds its own drivers and its own OCV derate anyway. The
cell-delay derate on the SRAMs, which stands in for their missing slow and
fast views, stays. Each corner's view is timed from that corner's functional
SDC (in releases 1.0 to 2.0 all three take the one functional SDC), and the
derived SDCs are kept as ``work/timing_view_SS.sdc``, ``_TT`` and ``_FF`` of
the views' folder, beside the logs.

============================  ============================================================
view                          derates it contains
============================  ============================================================
every delivered SDC           the sign-off's: 5% OCV on every cell and net (0.95 early,
                              1.05 late), and 10% on the cell delays of the three SRAM
                              masters (0.90 early, 1.10 late)
ceibo_iqc_SS.lib, _TT, _FF    no OCV derate. They are written with only the SRAMs'
                              cell-delay derate in force, and no port arc runs through an
                              SRAM's delay (every port is registered), so no arc
                              carries a derate. The second line of each
                              file and its library comment say which derates were in force
                              and whether any port arc runs through them.
ceibo_iqc_SS.spef, _TT, _FF   none (parasitics only)
============================  ============================================================

The chip therefore applies its own OCV derate to the block's arcs as to any
other cell's. Views written before this change held the 5% derate in their
setup and hold arcs, but not in their clock-to-output arcs, which the model
writer left underated.

``scripts/handoff_check_models.py`` checks each view against flat timing
(``make handoff`` runs it at SS, TT and FF). One input and one output of each
port group (pt_in_data[0] and pt_out_data[0], tap_ready and tap_data[0],
lb_data[0], ring_in_data[0] and ring_out_data[0]; the loopback has no output)
get a budget of 0 ps against their clock, once on the flat netlist and SPEF
with the view's own SDC and once through the view in a wrapper with the
clocks propagated. Setup and hold slack must agree within 2 ps.

On release 1.0 every arc agrees within 0.8 ps but one: the tap_ready setup
arc is 7.0 ps pessimistic at SS (5.1 at TT, 4.7 at FF), so the check fails
there.
The whole difference lies in one OA332x1 cell on that path, whose arcs from
A1 carry conditions on the side inputs. The router's timer, which writes the
views, times that arc 7 ps slower than OpenSTA, and the views carry its
figure. OpenSTA's own model writer was tried on the same netlist and SPEF:
it gives the inputs exactly, but its output hold arcs are 15 to 34 ps
optimistic, which would hide hold misses at the chip, so the router's views
are delivered. The chip sees tap_ready's setup 7 ps tighter than the
block's sign-off does, which is the safe side.

The flat netlist and SPEF let the chip time across the block
(``read_spef -path`` on the instance). The SPEF files are the ones that the
block was signed off with. The sign-off command extracts the final DEF
itself in OpenROAD (``extract_parasitics`` with the platform's RC rules and
the command's own via resistances), writes ``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef`` into its run folder and times each corner on
them. ``make handoff`` copies these files and extracts nothing itself. ASAP7
has one set of RC rules, so the three files are the same.
``scripts/handoff_parasitics.py`` first checks that the run is of the
delivered layout, and the hand-off stops when any of these fails:

* the run's ``report.json`` is that of the release's sign-off configuration,
  with the verdict PASS or OPEN;
* it gives the final DEF and GDS their current checksums and is newer than
  both, so a layout that is built again needs a new sign-off run, even when
  its DEF comes out the same;
* every net and pin of the SPEF lies on the same net of the delivered
  netlist, and every net of the netlist that joins two pins or more is in the
  SPEF (58,535 nets and 217,202 pins on release 1.0).

The source, checksums and counts are noted in ``work/parasitics_SS.txt`` and
the like. ``make test-handoff-spef`` runs the check on damaged copies of the
sign-off run (cases in ``tests/cases/handoff/parasitics/``: no report, a
partial run, another configuration, another DEF, a report older than the
DEF, a renamed net and a missing net), and it must refuse each of them and
take the undamaged copy.

Earlier hand-offs delivered the router's own extraction. On the layout of
run 007 it gave port slacks up to 9 ps apart from the sign-off's, and on
release 1.0 the worst slack of a port group still moved by up to 6.4 ps (ring
in, setup in shift). With the sign-off's SPEF, the SDC comparison's
reference session gives every port group the same worst slack as the
sign-off's own report, and the delivered SDCs stay within 0.40 ps of that
report in func and 0.00 ps in shift.

Placement
---------

The block must be placed unmirrored (R0). A mirror about the vertical axis
would reverse the bit order along the north and south edges, and one about the
horizontal axis would swap the two edges.

Supply pins
-----------

The block has one supply, VDD and VSS. Its pins are the M7 straps of its own
grid, which run north to south over the whole core:

=========  =====  =====  ============  ==========  ========================================
net        layer  count  width         pitch       position (left edge of strap k, k = 0..14)
=========  =====  =====  ============  ==========  ========================================
VDD        M7     15     0.544 um      10.8 um     x = 3.480 + 10.8 k um
VSS        M7     15     0.544 um      10.8 um     x = 2.808 + 10.8 k um
=========  =====  =====  ============  ==========  ========================================

Each strap runs from y = 1.071 to 113.409 um. The chip must feed the block
from M8 straps that run east to west across it and connect to every VDD and
every VSS strap through V7 vias. The abstract blocks M1 to M7 over the whole
block, so chip wires pass over it on M8 and M9 only.

IR drop
~~~~~~~

The specification's limit of 3% static drop per rail (21 mV at the typical
0.7 V) is the block's own share. It is judged with every M7 strap held at the
supply along its whole length, so it covers the drop from the M7 straps down
to the cells and SRAMs. The drop in the chip's grid down to the M7 straps,
along the straps between two M8 feeds included, adds to it. In a hierarchy the
levels therefore share one drop budget. For example, a chip that allows 5% at
every cell leaves its own grid 2% down to the block's M7 straps. The chip's
analysis must show that share with the block drawing its full current.

Clocks
------

=========  ==========  =====  ================================  ============
clock      edge        layer  pin centre (um)                   period
=========  ==========  =====  ================================  ============
core_clk   north       M5     x = 80.124                        889 ps (2.0:
                                                                  800 ps)
lb_clk     west        M4     y = 56.748                        2 ns
ring_clk   east        M6     y = 31.440                        10 ns
scan_clk   east        M6     y = 74.640                        10 ns
=========  ==========  =====  ================================  ============

core_clk enters at the middle of the north edge and reaches the block's
flops through the block's own tree. The insertion delay at the pass-through
flops is held to 250 to 350 ps at SS with the 5% derates. The neighbours must
match it. Their flops that launch pt_in_data and capture pt_out_data must be
clocked at the same time as the block's pass-through flops, so a neighbour's
tree must present the same total delay from the chip's common clock point, or
the chip's tree must make up the difference. For example, if the chip's tree
reaches the block's core_clk pin 400 ps after the common point, the block's
pass-through flops see the edge about 700 ps after it, and so must the
beamformer's output flops. Every picosecond of difference comes out of the
400 ps port budgets below.

The Liberty views give the block's clock tree delay (min and max clock tree
path on core_clk), without OCV derate, so a chip tree built to them sees the
block's insertion once the chip's own derate is applied.
The figures below come from the signed-off layout of run 011 (see runs/):
the pass-through arrivals from the project's clock report at SS and FF with
the 5% derates, the mean arrival from the hand-off's constraint step, and the
slacks from the sign-off run, over both modes (ps):

======  ========================  ========================  ============  ===========
corner  core_clk at pass-through  mean core_clk arrival at  worst setup   worst hold
        flops, early to late      all registers             slack         slack
======  ========================  ========================  ============  ===========
SS      268.7 to 316.6            294.7                     +49.5         +28.4
TT      not reported              212.9                     +133.8        +16.7
FF      151.8 to 181.1            166.9                     +175.4        +6.9
======  ========================  ========================  ============  ===========

The slacks are estimates where paths touch the SRAMs, because their views are
typical only. A neighbour should still be built to the 250 to 350 ps window
at SS, not to these figures, which move with every layout run.

lb_clk is forwarded with the loopback data, and its insertion inside the
block is kept below 150 ps. ring_clk and scan_clk are slow and need no
matching beyond the port budgets.

Port budgets
------------

Budgets on core_clk, ring_clk and scan_clk count from the mean clock arrival
at the block's registers. The delivered SDCs count them from the clock pin of
the register nearest that mean (``-reference_pin``), so a flat timing run
with them times each budget as the sign-off does. Each input is assumed to be
driven by a BUFx2_ASAP7_75t_L, and each output to see 4 fF. A stronger
driver or a smaller load is fine, but a weaker driver or a larger load is
not.

===============================  ===========  ===========================================
ports                            clock        time allowed outside the block
===============================  ===========  ===========================================
pt_in_valid, pt_in_data          core_clk     input arrives 0 to 400 ps after the edge
pt_out_valid, pt_out_data        core_clk     0 to 400 ps for the wire and the setup of
                                              the flop below
tap_valid, tap_addr, tap_data    core_clk     0 to 355 ps
tap_ready                        core_clk     input arrives 0 to 534 ps after the edge
                                              (0 to 445 ps in release 2.0)
lb_valid, lb_data                lb_clk       input changes 0.2 to 1.0 ns after the
                                              rising edge at the lb_clk pin
ring_in_*, ring_out_*            ring_clk     0 to 5 ns
scan_in, scan_out (shift)        scan_clk     0 to 5 ns
core_rst_n, lb_rst_n,            none         asynchronous
ring_rst_n
===============================  ===========  ===========================================

The lower bound of 0 ps is the hold side. A neighbour's output must not change
before the edge at the block's registers, and the flop below must need no
hold time beyond the wire's delay.

Pin order
---------

``pin_order.csv`` lists every pin on the north and south edges, west to east
along each edge:

==========  ==============================================================
column      content
==========  ==============================================================
edge        north or south
order       position along the edge, from 1 at the west end
pin         port name
layer       metal layer of the pin
x_um        x of the pin centre from the block's origin
y_um        y of the pin centre from the block's origin
==========  ==============================================================

The north edge carries pt_in_valid at the west end and pt_in_data[0] to
pt_in_data[511] after it, on M7, with core_clk and core_rst_n on M5 at the
middle. The south edge carries pt_out_valid and pt_out_data in the same order
and at the same x, and the 138 tap port pins on M5 and M7 alternately from
x = 110.028 to 157.712 um. The bits lie on M7 tracks, so their spacing varies
between 0.256 and 0.320 um, and the chip must take the positions from the
file, not from a fixed pitch.

The alignment rule is that pt_in_data[i] lies directly above pt_out_data[i],
on the same layer and at the same x, and likewise for the valid bit. For
example, pt_in_data[0] is at x = 1.552 um on the north edge and pt_out_data[0]
at x = 1.552 um on the south edge. The beamformer must drive bit i from a pin
at the chip x of the block's origin plus that x, and the neighbour below must
take bit i at the same x, so each bit runs straight down on M7 through all
three. ``make handoff`` checks the rule on the written file and fails if any
of the 513 pairs is off by more than 0.5 nm, on another layer or out of bit
order. ``make test-pin-order`` shows the check failing on two swapped bits and
on a cut line.

Resets
------

core_rst_n, lb_rst_n and ring_rst_n are active low and asynchronous at the
pins. Each must be held low for at least 100 ns, and each may be asserted alone
(the specification gives the effect of each). They are synchronized inside the
block, so the chip's reset controller needs no timing relation to the clocks,
only clean edges. Inside, every path from a reset pin is bounded to one
core_clk period (889 ps, or 800 ps in release 2.0).

Scan
----

========================  ================================================================
port                      connection
========================  ================================================================
scan_mode                 test controller, 0 in functional operation, 1 in shift mode
scan_en                   test controller, 0 in functional operation, 1 while shifting
scan_clk                  test clock, 100 MHz at most
scan_in[15:0]             chain inputs, may be tied low outside test
scan_out[15:0]            chain outputs, unused outside test
========================  ================================================================

scan_mode selects scan_clk at the roots of core_clk, lb_clk and ring_clk, and
scan_en opens every regional clock gate. Both are static in the functional
SDC (held at 0), so the chip must not toggle them in functional operation.
There are 16 chains, none crossing a clock domain. Their lengths in
run 011 are listed here, and ``ceibo_iqc.chains.txt`` gives each flop:

=========  =========  =================
chains     clock      flops per chain
=========  =========  =================
0 to 13    core_clk   610 or 611
14         lb_clk     457
15         ring_clk   96
=========  =========  =================

The scan flops have only an inverted output, so the data inverts at every flop
of a chain, and the test patterns must allow for it.

Not in the hand-off
-------------------

* Timing views for shift mode. Scan shift at the chip must be timed flat,
  with the netlist, the SPEF and the shift SDC, and in OpenSTA with the clock
  gates' open-gate condition taken off the SEQ libraries (see The hand-off).
* Path exceptions given with -through or -to. The timing model leaves them
  out, so its arcs to scan_out and the crossing bounds are tighter than the
  SDC's, never looser.
* Real SS and FF timing of the SRAMs. Their views are typical only, so every
  figure that rests on them is an estimate.
* Minimum and maximum RC corners, which ASAP7 does not provide.
* Antenna data in the abstract. Nets that the chip routes into the block's
  pins are not checked for antennas against the block's gates.
* A power model. The Liberty views carry timing only.
* A second supply or a power domain, which the block does not have.

Compact derivative
------------------

Release 3.0, ``ceibo_iqc_compact``, takes a smaller place beside the
beamformer. Its function, ports, clocks, modes, SDCs and port budgets are
release 1.1's, and so is the order of the pins along every edge, interfaces
interleaved, so neither neighbour changes its pin order. What moves is the
outline and with it every position:

==========================  ==========================  ==========================
item                        release 1.1                 release 3.0
==========================  ==========================  ==========================
outline                     160.272 x 114.480 um        151.200 x 108.000 um
core_clk pin (M5)           x = 80.124                  x = 75.612
lb_clk pin (M4)             y = 56.748                  y = 53.532
ring_clk, scan_clk (M6)     y = 31.440, 74.640          y = 29.264, 70.736
pt_in_data[0], pt_out_[0]   x = 1.552                   x = 1.488
tap port, south edge        x = 110.028 to 157.712      x = 103.260 to 149.072
M7 supply straps            15 VDD and 15 VSS           14 VDD and 14 VSS
strap length                y = 1.071 to 113.409        y = 1.071 to 106.929
==========================  ==========================  ==========================

The straps keep their layer, width, pitch and the x of strap k (VDD at
3.480 + 10.8 k um, VSS at 2.808 + 10.8 k um, k = 0..13). Every pin keeps its
edge, layer and shape, and its centre is release 1.1's scaled to the new edge
and put on a track of its layer, at most 0.547 um from the scaled position.
pt_in_data[i] still lies directly above pt_out_data[i], but the bit spacing
differs from release 1.1's, so the chip must take the positions from the
release's own ``pin_order.csv`` (``make handoff RELEASE=3.0``), never from
release 1.1's file. The sign-off compares the ports and the pin order with
release 1.1's final layout, and ``make check-compact-pin-order`` does the
same for edge, layer, shape and order.

The clock targets at the block's registers are the same (250 to 350 ps at
the pass-through flops at SS), so the neighbours' clocking does not change.
The port budgets are release 1.1's too, but the release delivers its SDCs
per corner (``ceibo_iqc_compact.func.ss.sdc`` and so on, see The hand-off),
and the chip must read the file of the corner that it times.
The block carries 58 groups of spare cells (names ``spare_*``), whose inputs
are tied low and whose outputs are open. They are not in the timing views'
arcs and take no part in scan, and a later metal-only change may use them.

Metal-only change
-----------------

Release 3.1, ``ceibo_iqc_compact-stall``, is release 3.0 with one sticky
status bit more, STATUS.stall (bit 11), made in metal alone from the spare
cells: it is set at each core_clk edge at which the tap port holds a word
(tap_valid 1, tap_ready 0), and a STATUS_CLEAR write with bit 11 set clears
it (see the interface specification). What the neighbours see change:

* The register ring reads STATUS bit 11, which releases 1.0 to 3.0 read as
  0, and a clear with bit 11 set now clears it. Software that writes
  STATUS_CLEAR with every bit set clears it too.
* tap_ready drives one more pin inside the block, the set term of the new
  bit. Its port budget is unchanged, and its setup slack at SS moves by less
  than 0.1 ps (flat timing on the sign-off's extraction: 919.29 ps in
  release 3.0, 919.36 ps in release 3.1, with a budget of 0 ps).
* Two more flops in scan, both in chain 2 ahead of ``u_regs.ring_ack``, so
  that chain is 613 flops long instead of 611 (see the release's
  ``ceibo_iqc.chains.txt``); the scan ports and the other chains are as
  they were.

What stays as in release 3.0: every cell and its place, the outline, the
pins (name, edge, layer, shape, position and order; the LEF and
``pin_order.csv`` are byte for byte release 3.0's), the clocks, the port
budgets and the clock targets at the block's registers. The delivered SDCs
differ from release 3.0's only in the reference registers that the
procedures take (see above). On the arcs that the view check times, the
Liberty views differ from release 3.0's by at most 0.07 ps (tap_ready setup
at SS and TT).

Low-power release
-----------------

Release 4.0, ``ceibo_iqc_lowpower``, is a drop-in for releases 3.0 and 3.1:
release 3.1's function, registers and frame timing at 43.6 mW at the
workload instead of 53.1 mW (TT, with the SRAMs' stated power, runs 040 and
037).
Inside, each accumulator SRAM port has its own clock gate and the despread
engine adds two chips per pass, which nothing at the ports shows. What the
neighbours see:

* The same views, under the same names: the LEF and ``pin_order.csv`` are
  byte for byte release 3.1's, so the outline, pins and their order, edges,
  layers and shapes are unchanged, and the SDCs (``ceibo_iqc_compact.*``)
  carry the same clocks, budgets, case analysis, derates, loads and
  exceptions. They differ from release 3.1's only in the reference register
  that each budget counts from and in the layout named in their header.
* The clock reaches the block's registers about 11 ps later than in release
  3.1 (mean late arrival 318.4 ps at SS on the project's clock check, against
  307.5 ps; run 040 against run 037), with every target of the clocks
  section still met: the pass-through flops at 263.4 to 312.3 ps at SS, the
  port registers within 15.2 ps of the mean, and the latest sink at
  333.6 ps. Since every budget counts from that mean, the ports' budgets
  hold as before.
* The Liberty views' arcs move with the clock and the layout. With a budget
  of 0 ps at the port, flat timing at SS gives pt_out_data[0]'s setup slack
  404.4 ps against release 3.1's 411.3 ps, and tap_ready's setup 914.5 ps
  against 922.3 ps (runs 040 and 039). The views agree with flat timing
  within 1.09 ps at SS, 0.62 ps at TT and 0.35 ps at FF (run 040).
* The scan chains keep their ports and count, but their order and lengths
  change: the 14 core_clk chains hold 645 or 646 flops each (release 3.1:
  611 to 613), with the 468 flops of the held result, and lb_clk's and
  ring_clk's chains keep 457 and 96. The release's ``ceibo_iqc.chains.txt``
  gives them.
