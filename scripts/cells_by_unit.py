#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by top-level instance (unit)."""
import argparse
import collections
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if ("." in name or "/" in name) else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\b", text)
    if not start:
        raise SystemExit(f"{arguments.netlist}: no module {arguments.top}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = collections.Counter()
    registers = collections.Counter()
    for master, name in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
    width = max(len(unit) for unit in cells)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>7}  {registers[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(registers.values()):>6}")


if __name__ == "__main__":
    main()
