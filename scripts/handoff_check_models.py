#!/usr/bin/env python3
"""Check a Liberty view of the block against flat timing at the same corner.

One input and one output of each port group are timed twice in sta: flat, on
the delivered netlist and SPEF with the Liberty views' own constraints (the
timing view SDC: no input drivers, no OCV derate on every cell and net, the
SRAMs' cell-delay derate kept), and on the Liberty view placed in a wrapper.
Both times each checked port gets a budget of 0 ps against its clock at the
block's clock pin, and nothing else has one, so the slacks differ only by the
view's error. The run prints the setup and hold slacks and their differences
and fails when one differs by more than the tolerance or is missing.
"""

import argparse
import os
import re
import subprocess
import sys

# Port group, port and the clock of its budget
CHECKS = [
    ("pass-through", "pt_in_data[0]", "core_clk"),
    ("pass-through", "pt_out_data[0]", "core_clk"),
    ("tap port", "tap_ready", "core_clk"),
    ("tap port", "tap_data[0]", "core_clk"),
    ("loopback", "lb_data[0]", "lb_clk"),
    ("ring", "ring_in_data[0]", "ring_clk"),
    ("ring", "ring_out_data[0]", "ring_clk"),
]


def commands(text):
    """The SDC text as (comment or command) items, continued lines joined."""
    items, current = [], ""
    for line in text.splitlines():
        if not current and re.match(r"\s*(#|$)", line):
            items.append(line)
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        items.append(current + line)
        current = ""
    return items


def port_declarations(netlist, top):
    """The port declarations of the top module, as written by write_verilog."""
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"FAIL handoff models: no module {top} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                             match.group(2), re.M):
        declarations[name] = f"{direction} {width or ''}{name};"
    missing = [name for name in names if name not in declarations]
    if missing:
        raise SystemExit(f"FAIL handoff models: no declaration of {missing[:4]} in {netlist}")
    return names, declarations


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.Popen(command, env=env, stdout=out, stderr=subprocess.STDOUT)


def read_slacks(path):
    slacks = {}
    for line in open(path):
        port, direction, setup, hold = line.rstrip("\n").split("\t")
        slacks[port] = (None if setup in ("none", "constant") else float(setup), None if hold in ("none", "constant") else float(hold))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the Liberty view")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--timing-view", required=True, help="the SDC that the Liberty view was written with")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--top", default="ceibo_iqc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--gate-libs", default="", help="folder of the SEQ libraries from handoff_gate_libs.py")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--table", default="")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    stem = os.path.join(args.work, f"model_{args.corner}")
    script = os.path.join(os.getcwd(), "scripts", "handoff_port_slacks.tcl")

    budgets = []
    for _, port, clock in CHECKS:
        budgets.append(f"set_{'output' if re.match(r'(pt_out|tap_data|tap_addr|tap_valid|ring_out)', port) else 'input'}"
                       f"_delay 0 -clock {clock} [get_ports {{{port}}}]")

    # Flat: the timing view's constraints without its port budgets, and the checked budgets
    view = open(args.timing_view).read()
    kept, dropped = [], 0
    for item in commands(view):
        if re.match(r"\s*set_(input|output)_delay\s", item):
            dropped += 1
        else:
            kept.append(item)
    if dropped == 0:
        raise SystemExit(f"FAIL handoff models: {args.timing_view} has no port budget to replace")
    flat_sdc = stem + ".flat.sdc"
    with open(flat_sdc, "w") as out:
        out.write(f"# {args.timing_view} without its port budgets, and a budget of 0 ps on each checked port\n")
        out.write("\n".join(kept + budgets) + "\n")

    # The view in a wrapper: the same clocks, uncertainty and loads, and the checked budgets
    names, declarations = port_declarations(args.netlist, args.top)
    wrapper = stem + ".wrapper.v"
    with open(wrapper, "w") as out:
        out.write(f"module {args.top}_view_check ({', '.join(names)});\n")
        out.write("".join(f"  {declarations[name]}\n" for name in names))
        out.write(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")
    shared = [item for item in commands(view)
              if re.match(r"\s*(create_clock|set_clock_uncertainty|set_propagated_clock|set_load)\s", item)]
    wrapper_sdc = stem + ".wrapper.sdc"
    with open(wrapper_sdc, "w") as out:
        out.write(f"# The clocks, uncertainty, propagation and loads of {args.timing_view}, and a budget of 0 ps on each checked port\n")
        out.write("\n".join(shared + budgets) + "\n")

    ports = " ".join(port for _, port, _ in CHECKS)
    env = dict(os.environ, HANDOFF_CORNER=args.corner, HANDOFF_SDC_PROCS="0", HANDOFF_PORTS=ports,
               HANDOFF_GATE_LIBS=os.path.abspath(args.gate_libs) if args.gate_libs else "")
    env.pop("HANDOFF_SPEF", None)
    env.pop("HANDOFF_LIBERTY", None)
    flat = dict(env, HANDOFF_NETLIST=os.path.abspath(args.netlist), HANDOFF_TOP=args.top,
                HANDOFF_SPEF=os.path.abspath(args.spef), HANDOFF_SDC=flat_sdc, HANDOFF_SLACKS=stem + ".flat.tsv")
    model = dict(env, HANDOFF_NETLIST=wrapper, HANDOFF_TOP=f"{args.top}_view_check",
                 HANDOFF_LIBERTY=os.path.abspath(args.lib), HANDOFF_SDC=wrapper_sdc, HANDOFF_SLACKS=stem + ".view.tsv")
    sessions = [(run([args.sta, "-no_splash", "-exit", script], flat, stem + ".flat.log"), stem + ".flat.log", "flat"),
                (run([args.sta, "-no_splash", "-exit", script], model, stem + ".view.log"), stem + ".view.log", "view")]
    for process, log, what in sessions:
        text = open(log).read() if process.wait() == 0 else None
        if text is None or "FAIL" in text:
            print("\n".join(open(log).read().splitlines()[-10:]))
            raise SystemExit(f"FAIL handoff models: the {what} session at {args.corner} did not finish, see {log}")

    a, b = read_slacks(stem + ".flat.tsv"), read_slacks(stem + ".view.tsv")
    failures = []
    columns = ("port group", "port", "clock", "check", "flat", "Liberty view", "difference")
    widths = (13, 16, 9, 6, 9, 13, 10)
    lines = [f"{os.path.basename(args.lib)} against flat timing at {args.corner}: slack (ps) with a budget of 0 ps at the "
             f"port, derates as in the view", "",
             "  ".join(f"{c:<{w}}" for c, w in zip(columns, widths)), "  ".join("-" * w for w in widths)]
    for group, port, clock in CHECKS:
        for index, check in ((0, "setup"), (1, "hold")):
            x, y = a[port][index], b[port][index]
            if x is None or y is None:
                failures.append(f"{port}: no {check} path {'in flat timing' if x is None else 'through the view'}")
                cells = (group, port, clock, check, "-" if x is None else f"{x:.2f}", "-" if y is None else f"{y:.2f}", "-")
            else:
                if abs(y - x) > args.tolerance:
                    failures.append(f"{port}: {check} slack {y:.2f} ps through the view, {x:.2f} ps flat "
                                    f"({y - x:+.2f} ps, over {args.tolerance:g} ps)")
                cells = (group, port, clock, check, f"{x:.2f}", f"{y:.2f}", f"{y - x:+.2f}")
            lines.append("  ".join(f"{c:<{w}}" for c, w in zip(cells, widths)))
    lines += ["", f"tolerance {args.tolerance:g} ps; the loopback has no output port"]
    text = "\n".join(lines)
    print(text)
    for failure in failures:
        print(f"FAIL handoff models: {failure}")
    if failures:
        return 1
    if args.table:
        with open(args.table, "w") as out:
            out.write(text + "\n")
    print(f"handoff models: {os.path.basename(args.lib)} matches flat timing within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
