# Sign-off of release 1.1: the clip status, added as a functional ECO on the
# routed database of release 1.0
include = ["signoff/ceibo_iqc.limits.toml", "signoff/ceibo_iqc_clip.except.toml"]
name = "ceibo_iqc-clip"
design = "build/clip/design.json"

[files]
synth = "build/clip/synth/ceibo_iqc.v"
def = "build/flow/results/asap7/ceibo_iqc/clip/6_final.def"
gds = "build/flow/results/asap7/ceibo_iqc/clip/6_final.gds"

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

# Crossings, as in release 1.0: the clip status stays in the core clock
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

# What the ECO keeps of release 1.0's final layout
[frozen]
start = "build/flow/results/asap7/ceibo_iqc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the signed-off layout: the outline, ports, pins and their order, the placement of every unchanged cell and the clock tree stay as they are"

# Targets of the ECO, from its plan (scripts/eco_cones.py), set before the run.
# The copied cones hold 1,122 gates: the clip decode (with its eight
# subtract-and-saturate blocks of the new tap word, six of 19 bits and two of
# 15, the write-slot decode and the NOT_STEPPED select) and the read
# multiplexer of the nine answer bits that change (552), partly shared.
[[goal]]
figure = "cells_added"
max = 1192
# 1,122 copied gates, 10 new registers, and at most 60 buffers of repair

[[goal]]
figure = "cells_removed"
min = 333
max = 333
# exactly the 333 gates that drove only the old cones of the nine answer bits

[[goal]]
figure = "cells_resized"
max = 0
# every cell of release 1.0 is held by the repair

[[goal]]
figure = "cells_moved"
max = 0
# every cell of release 1.0 is locked in legalization

[[goal]]
figure = "nets_rerouted"
max = 2650
# at most 2,618 by the plan: 1,162 new nets, 817 nets that gain copied loads
# and 609 that lose dead gates, plus 30 for the new registers' clock, scan
# enable and chain nets and the repair
