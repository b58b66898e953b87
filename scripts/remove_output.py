#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port of the top turned into an inner wire.

Equivalence compares the netlist with a reference that lacks the scan outputs,
which the RTL ties low and the scan stitch rewires.
"""
import argparse
import re
import sys
from pathlib import Path


def remove_output(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        raise ValueError(f"{port} is not a port of {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    body, count = declaration.subn(rf"\1wire\2{port};", body)
    if count != 1:
        raise ValueError(f"expected one output declaration of {port}, found {count}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    try:
        for port in arguments.port:
            text = remove_output(text, arguments.top, port)
    except ValueError as error:
        sys.exit(f"{arguments.source}: {error}")
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)


if __name__ == "__main__":
    main()
