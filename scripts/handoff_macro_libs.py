#!/usr/bin/env python3
"""Copy the SRAMs' Liberty views with is_macro_cell set, for the hand-off's router sessions.

The router's timer takes an instance for a macro only from its Liberty cell's
is_macro_cell, which these views lack, while OpenROAD takes it from the LEF.
The sign-off's SDC procedures leave macros out of the clock sinks, so without
the attribute the router's copy of them counts the SRAMs' clock pins into the
mean arrival and may take one as the reference pin. Each copy adds the one
attribute line after the cell's opening line and changes nothing else.
"""

import re
import sys

from liberty_copy import LibertyEditError, copy_libraries

CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*$')


def mark_macro(path, lines):
    if any(re.match(r"\s*is_macro_cell\s*:", line) for line in lines):
        raise LibertyEditError("already sets is_macro_cell")
    cells = [number for number, line in enumerate(lines) if CELL.match(line)]
    if len(cells) != 1:
        raise LibertyEditError(f"has {len(cells)} cells, not one")
    number = cells[0]
    indent, cell = CELL.match(lines[number]).groups()
    lines.insert(number + 1, f"{indent}    is_macro_cell : true;")
    return lines, f"cell {cell} marked as a macro"


if __name__ == "__main__":
    sys.exit(copy_libraries(__doc__.splitlines()[0], "handoff macro libraries", mark_macro))
