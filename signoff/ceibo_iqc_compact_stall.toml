# Sign-off of release 3.1: STATUS.stall added to release 3.0 in metal alone,
# on the compact derivative's spare cells
include = "signoff/ceibo_iqc_compact.limits.toml"
name = "ceibo_iqc_compact-stall"
design = "build/stall/design.json"

[files]
synth = "build/stall/synth/ceibo_iqc.v"
def = "build/flow/results/asap7/ceibo_iqc/stall/6_final.def"
gds = "build/flow/results/asap7/ceibo_iqc/stall/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ceibo_iqc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceibo_iqc.shift.sdc"]

# SRAMs, with our own models of the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; scan_out is tied low in the RTL"

# The unused spare cells (spare_*) keep every input tied low and their
# outputs open, and the eight that the ECO uses are ordinary cells of the
# design; the sign-off reports nothing about either (timing, layout and decks
# run on this layout), so they need no entry here.

# A metal-only change: release 3.0's cells, places and fill, its pins and
# outline stay as they are. M1 is not kept, because every changed pin gets a
# new M1 to M2 via from the router (18 of them, on the changed nets alone).
[frozen]
start = "build/flow/results/asap7/ceibo_iqc/compact/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 3.1 changes only connections (those of eight spare cells and of the two pins that they join) and the wires and vias of the changed nets, as a late fix on a block whose base layers are released"

# The ECO's own goals, set before its first sign-off
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The mapping changes the pins of 19 nets (8 new and 11 of release 3.0's,
# the two spare groups' tie nets among them); the router may reroute no
# other net.
[[goal]]
figure = "nets_rerouted"
max = 19

# Crossings, as in release 1.1
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lb_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released by its own synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.arm", "u_ingress.armed_lb"]
reason = "arm level into lb_clk and its acknowledge back into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.overflow_toggle"]
reason = "overflow event as a toggle, detected by an edge after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_regs.ring_ack"]
reason = "four-phase request and acknowledge of a ring register access"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_addr", "u_ring_node.ring_wdata"]
reason = "access held by the ring node from request until acknowledge, taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata", "u_regs.ring_status"]
reason = "answer held by the registers until the request falls, taken in ring_clk on the synchronized acknowledge"
