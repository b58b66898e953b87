#!/usr/bin/env python3
"""Four-state reset run of the RTL or of a gate netlist, failing on unknown control outputs."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import kit_cells  # noqa: E402

TESTBENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
TOP = "xcheck_tb"


def read_plusargs(case: pathlib.Path) -> list[str]:
    words = []
    for line in case.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            words += line.split()
    if not words or any(not word.startswith("+") for word in words):
        raise SystemExit(f"xcheck: {case} must hold plusargs only")
    return words


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, help="a gate netlist to run instead of the RTL")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description that lists the RTL, from the project root")
    parser.add_argument("--kit-models", type=pathlib.Path, required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-models", type=pathlib.Path, nargs="+", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command that takes FILES.f TOP LOG [PLUSARGS], compiles and runs, and exits 0 only on a pass")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/xcheck"))
    parser.add_argument("--name", default=None, help="run folder under --out")
    parser.add_argument("--case", type=pathlib.Path, help="plusargs of a bad case; the run must then fail")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    name = args.name or (args.case.stem if args.case else ("netlist" if args.netlist else "rtl"))
    out = args.out / name
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    if args.netlist:
        design = [args.netlist.resolve()]
    else:
        design = [(ROOT / path).resolve() for path in json.loads((ROOT / args.design).read_text())["files"]]
    for path in [*design, *args.macro_models]:
        if not path.is_file():
            print(f"xcheck: missing {path}")
            return 1
    models = kit_cells.write_models(args.kit_models, args.out / "cells")
    sources = [TESTBENCH, *design, *[path.resolve() for path in args.macro_models], *models]
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))

    # Run
    plusargs = list(args.plusargs) + (read_plusargs(args.case) if args.case else [])
    log = out / "sim.log"
    started = time.monotonic()
    result = subprocess.run([*shlex.split(args.simulator), str(files), TOP, str(log), *plusargs])
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace") if log.is_file() else ""

    for line in text.splitlines():
        if re.search(r"is unknown$|^end of reset|^checked from|^clear stream|XCHECK", line):
            print(line)
    ok = result.returncode == 0 and re.search(r"^XCHECK PASS$", text, re.M) and "XCHECK FAIL" not in text
    if result.returncode != 0 and "XCHECK FAIL" not in text:
        print(f"xcheck: the simulator exited with {result.returncode}, see {log}")
        print("\n".join(text.splitlines()[-15:]))
    print(f"xcheck {name}: {'pass' if ok else 'FAIL'} in {seconds:.0f} s, log {log}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
