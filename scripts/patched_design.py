#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""

import argparse
import json
import sys

# Keys whose paths point into the copied sources
COPIED = ("rtl/", "tb/", "model/", "tests/cases")

# The patched bench opens its cases under this define, and runs the case with
# no clip. The sign-off allows twelve runs, so the pass-through test follows
# the resets test in one run.
CASES_DEFINE = "IQC_TB_CASES"
RUNS_REPLACED = {"+test=resets": "+test=resets,passthru", "+test=passthru": None}
RUNS_ADDED = ("+test=noclip",)


def relocate(path, prefix):
    if path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the frozen sources")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-period-ns", type=float, help="core_clk period of a speed grade")
    parser.add_argument("--bench-period-ns", type=float,
                        help="core_clk period that every bench run sets ahead of the sign-off's own")
    parser.add_argument("--flow-config", help="layout settings of a speed grade")
    parser.add_argument("--flow-sdc", help="flow constraints of a speed grade")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [relocate(path, args.prefix) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, args.prefix) for path in bench["files"]]
    bench["data"] = [relocate(path, args.prefix) for path in bench["data"]]
    design["model"] = relocate(design["model"], args.prefix)

    cases = relocate("tests/cases", args.prefix)
    bench.setdefault("defines", {})[CASES_DEFINE] = f'"{cases}"'
    missing = [run for run in RUNS_REPLACED if run not in bench["plusargs"]]
    if missing:
        print(f"patched_design: bench runs not found: {' '.join(missing)}", file=sys.stderr)
        return 1
    runs = [RUNS_REPLACED.get(run, run) for run in bench["plusargs"]]
    bench["plusargs"] = [run for run in runs if run] + list(RUNS_ADDED)

    # The sign-off adds +period_ns of the first clock last, and the bench reads
    # the first +period_ns that it finds.
    if args.core_period_ns is not None:
        core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(core) != 1 or design["clocks"][0] is not core[0]:
            print("patched_design: core_clk is not the first clock", file=sys.stderr)
            return 1
        core[0]["period_ns"] = core[0]["target_ns"] = args.core_period_ns
    if args.bench_period_ns is not None:
        bench["plusargs"] = [f"{run} +period_ns={args.bench_period_ns:g}" for run in bench["plusargs"]]
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]

    left = [path for path in design["files"] + bench["files"] + bench["data"] + [cases] if not path.startswith(args.prefix)]
    if left:
        print(f"patched_design: paths outside the copy: {' '.join(left)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
