# Sign-off of release 4.0: release 3.1's function at less power, with a clock
# gate on each accumulator SRAM port and two chips per despread pass, in the
# compact derivative's outline and pins
include = "signoff/ceibo_iqc_lowpower.limits.toml"
name = "ceibo_iqc_lowpower"
design = "build/lowpower/design.json"

[files]
synth = "build/lowpower/synth/ceibo_iqc.v"
def = "build/flow/results/asap7/ceibo_iqc/lowpower/6_final.def"
gds = "build/flow/results/asap7/ceibo_iqc/lowpower/6_final.gds"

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

# The spare cells (spare_*) have every input tied low through their group's
# tie cell and their outputs open, as in release 3.0.

# A drop-in for releases 3.0 and 3.1: the same ports, pin positions, pin
# order and outline, with cells, placement and wiring of its own
[frozen]
start = "build/flow/results/asap7/ceibo_iqc/compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of release 3.1's function that replaces releases 3.0 and 3.1 in the same place of the chip, so its ports, pin shapes and positions, pin order and outline are those of release 3.0's final layout, while its cells, placement and wiring are its own"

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
