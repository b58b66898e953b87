#!/usr/bin/env python3
"""Copy the kit's sequential Liberty files with the clock gates' open-gate condition taken off.

In OpenSTA an ICG whose ENA or SE is held at 1 passes no rising clock edge,
because the arc from CLK to GCLK carries a `when` that the held pins make
constant. In shift mode scan_en holds SE at 1 in every gate, so the registers
behind them would go untimed, and a port budget counted from one of them would
time nothing. The sign-off times these registers, and this copy lets the
hand-off's own OpenSTA sessions do the same: in every ICG cell, the `when`
"(ENA) + (!ENA * SE)" (the gate is open) of the timing groups of GCLK is removed, so that arc always
passes the clock, and the arc for the closed gate stays. Nothing else changes,
and each line keeps its number.
"""

import re
import sys

from liberty_copy import LibertyEditError, copy_libraries

OPEN_GATE = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')


def open_gate_arcs_off(path, lines):
    cell, pin, removed, timing = "", "", 0, None
    depth = 0
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            timing = depth
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing:
            timing = None
        if timing is not None and cell.startswith("ICG") and pin == "GCLK" and OPEN_GATE.match(line):
            lines[number] = re.match(r"\s*", line).group(0)
            removed += 1
    if removed == 0:
        raise LibertyEditError("has no ICG arc with the open-gate condition")
    return lines, f"{removed} conditions removed"


if __name__ == "__main__":
    sys.exit(copy_libraries(__doc__.splitlines()[0], "handoff gate libraries", open_gate_arcs_off))
