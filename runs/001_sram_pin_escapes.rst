001: SRAM pin escapes on the one-lane outline
=============================================

The first full-size route of the one-lane netlist (SOLVE_LANES = 1, outline
160.272 x 114.480 um) stopped at detailed routing with 1,520 violations after
ten rounds. Global routing had ended with no overflow and +40.6 ps of setup
at SS on its own estimates, so the layout was not crowded.

What the router reported
------------------------

The router's DRC report (``5_route_drc.rpt``) held 809 metal spacing, 234
end-of-line keep-out, 195 end-of-line spacing, 179 short, 94 corner spacing
and 9 cut markers, nearly all on M4. A typical one::

  violation type: Corner Spacing
          srcs: net:_009231_ net:VDD
          bbox = (56.8040, 21.9600) - (56.8210, 21.9840) on Layer M4

Every marker lay at x = 56.8 um or x = 89.9 um, which are the two SRAM edges
that face the despread channel (872 and 648 markers). All four tone SRAMs
were affected, and the leakage and tap SRAMs were not. The router's own
summary is in ``tools/README.rst``.

Diagnosis
---------

The SRAM pins are 0.024 um wide M4 stubs on the macro edge, and the macro's
own M4 supply bars start 0.048 um from that edge. M5 tracks run at
x = 0.012 + 0.048 k um. Where a track crosses a pin, the router drops a V4
via onto it, and the via's M4 enclosure reaches the supply bar next to it.
The smaller outline had moved the columns. The west column's pin centre went
to 56.840 um, 4 nm from the track at 56.844, and the east column's pin centre
(89.868 um) sat exactly under a track. On the two-lane outline, where this
flow routed clean, both pin edges fell between tracks.

Fix
---

``flow/geometry.tcl`` now steps each SRAM origin by whole placement sites
(0.054 um) until its pin centre lies halfway between two M5 tracks, to within
3 nm. The macros moved as follows, and the channel stayed above 41 um.

==================  ===========  ==========
SRAM                before (um)  after (um)
==================  ===========  ==========
tone, west column   48.492       48.762
tone, east column   89.856       90.504
leakage             77.490       77.976
tap table           125.496      125.496
==================  ===========  ==========

Result
------

===========================  ==========  ==========
figure                       run 001     run 002
===========================  ==========  ==========
detailed route violations    1,520       0
global route overflow        0           0
setup after global route     +40.6 ps    +15.4 ps
===========================  ==========  ==========

Nothing else in the flow changed between the two runs. The setup figure is
the repair's own estimate at the end of global routing, which moves by a few
tens of picoseconds from one placement to the next.
