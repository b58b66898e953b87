#!/usr/bin/env python3
"""Copy the SRAMs' Liberty views with is_macro_cell set, for the hand-off's router sessions.

The router's timer takes an instance for a macro only from its Liberty cell's
is_macro_cell, which these views lack, while OpenROAD takes it from the LEF.
The sign-off's SDC procedures leave macros out of the clock sinks, so without
the attribute the router's copy of them counts the SRAMs' clock pins into the
mean arrival and may take one as the reference pin. Each copy adds the one
attribute line after the cell's opening line and changes nothing else.
"""

import argparse
import os
import re
import sys

CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.libraries:
        lines = open(path).read().split("\n")
        if any(re.match(r"\s*is_macro_cell\s*:", line) for line in lines):
            print(f"FAIL handoff macro libraries: {path} already sets is_macro_cell")
            return 1
        cells = [number for number, line in enumerate(lines) if CELL.match(line)]
        if len(cells) != 1:
            print(f"FAIL handoff macro libraries: {path} has {len(cells)} cells, not one")
            return 1
        number = cells[0]
        indent, cell = CELL.match(lines[number]).groups()
        lines.insert(number + 1, f"{indent}    is_macro_cell : true;")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target + ".tmp", "w") as out:
            out.write("\n".join(lines))
        os.replace(target + ".tmp", target)
        print(f"handoff macro libraries: {target}, cell {cell} marked as a macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
