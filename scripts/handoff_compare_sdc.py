#!/usr/bin/env python3
"""Time the delivered SDC of one mode against the sign-off's SDC at one corner.

Two sessions read the delivered netlist and SPEF with the kit's libraries:
the reference runs openroad with the sign-off's SDC and its procedures, read
as the sign-off reads it; the check runs sta, which does not have the
procedures, with the delivered SDC alone. The worst setup and hold slack at
every port is compared, and a table per port group is printed (a port held
constant by case analysis counts as having no path). The run fails
when a port's slack differs by more than the tolerance, when a port has a
path in one session and not in the other, or when a port group that carries a
budget has no setup path. An SDC written for one corner must also name that
corner in its first line, and the table then names each clock's reference
register in both sessions.
"""

import argparse
import os
import re
import subprocess
import sys

# Port groups: name, pattern of the port names, and whether the group must have a path
GROUPS = [
    ("pass-through in", r"pt_in_(valid|data\[\d+\])", True),
    ("pass-through out", r"pt_out_(valid|data\[\d+\])", True),
    ("tap port in", r"tap_ready", True),
    ("tap port out", r"tap_(valid|addr\[\d+\]|data\[\d+\])", True),
    ("loopback in", r"lb_(valid|data\[\d+\])", True),
    ("ring in", r"ring_in_(valid|data\[\d+\])", True),
    ("ring out", r"ring_out_(valid|data\[\d+\])", True),
    ("scan in", r"scan_in\[\d+\]", True),
    ("scan out", r"scan_out\[\d+\]", True),
    ("resets", r"(core|lb|ring)_rst_n", False),
    ("clock pins", r"(core|lb|ring|scan)_clk", False),
    ("mode pins", r"scan_mode|scan_en", False),
]


def group_of(port):
    for name, pattern, _ in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


def run_session(command, env, log):
    with open(log, "w") as out:
        return subprocess.Popen(command, env=env, stdout=out, stderr=subprocess.STDOUT)


def wait_session(process, log, what):
    if process.wait() != 0 or "FAIL" in open(log).read():
        lines = open(log).read().splitlines()
        failed = [line for line in lines if line.startswith("FAIL")]
        print("\n".join(lines[-10:]))
        raise SystemExit(f"FAIL handoff sdc: the {what} session did not finish: "
                         f"{failed[0] if failed else 'see ' + log}")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise SystemExit(f"FAIL handoff sdc: cannot read {path}: {line!r}")
        port, direction, setup, hold = fields
        slacks[port] = (direction,
                        None if setup in ("none", "constant") else float(setup),
                        None if hold in ("none", "constant") else float(hold))
    return slacks


def signoff_slacks(path):
    """The sign-off's worst slack at each output port, and at each input port the worst over
    the endpoints whose worst path starts there (ps), with those endpoints by side."""
    ports, endpoints = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        side, _, is_port, slack, end, start = fields[1:7]
        index = 1 if side == "max" else 2
        value = float(slack) * 1000
        if is_port == "1":
            port, direction = end, "output"
        elif "/" not in start:
            port, direction = start, "input"
            endpoints.setdefault(port, {}).setdefault(side, set()).add(end)
        else:
            continue
        entry = list(ports.get(port, (direction, None, None)))
        entry[index] = value if entry[index] is None else min(entry[index], value)
        ports[port] = tuple(entry)
    if not ports:
        raise SystemExit(f"FAIL handoff sdc: no port slack in {path}")
    return ports, endpoints


def sdc_corner(path):
    first = open(path).readline()
    match = re.match(r"# \S+ \S+ mode constraints \(ps, fF\) at corner (\S+),", first)
    return match.group(1) if match else None


def sdc_references(path):
    """The reference pins of each clock's budgets in an SDC."""
    found = {}
    for line in open(path):
        if line.lstrip().startswith("#"):
            continue
        match = re.search(r"-clock (\S+) .*-reference_pin \[get_pins \{([^{}]+)\}\]", line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def read_references(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL handoff sdc: no reference registers in {path}")
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise SystemExit(f"FAIL handoff sdc: cannot read {path}: {line!r}")
        found[fields[0]] = fields[1]
    return found


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the delivered SDC")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--top", default="ceibo_iqc")
    parser.add_argument("--sdc-name", default="", help="name of the sign-off's SDCs; default the top's")
    parser.add_argument("--work", required=True, help="folder for the logs and slack lists")
    parser.add_argument("--name", default="", help="word for the check's files; default the mode")
    parser.add_argument("--reference", default="", help="slack list of an earlier reference session to use again")
    parser.add_argument("--signoff", default="", help="the sign-off's timing folder (OUT/timing): take its endpoint slacks "
                        "of the mode and corner as the reference, with --spef its own parasitics")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--gate-libs", default="", help="folder of the SEQ libraries from handoff_gate_libs.py")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--table", default="", help="also write the table here")
    parser.add_argument("--per-corner", action="store_true",
                        help="the SDC is written for --corner alone: check its corner and reference registers")
    args = parser.parse_args()
    if args.per_corner and args.signoff:
        parser.error("--per-corner needs the reference session, which --signoff leaves out")

    root = os.getcwd()
    script = os.path.join(root, "scripts", "handoff_port_slacks.tcl")
    original = f"constraints/{args.sdc_name or args.top}.{args.mode}.sdc"
    os.makedirs(args.work, exist_ok=True)
    name = args.name or args.mode
    base_env = dict(os.environ, HANDOFF_NETLIST=os.path.abspath(args.netlist), HANDOFF_TOP=args.top,
                    HANDOFF_SPEF=os.path.abspath(args.spef), HANDOFF_CORNER=args.corner, HANDOFF_ROOT=root,
                    HANDOFF_GATE_LIBS=os.path.abspath(args.gate_libs) if args.gate_libs else "")
    base_env.pop("HANDOFF_LIBERTY", None)
    base_env.pop("HANDOFF_PORTS", None)

    sessions = []
    reference = args.reference
    pins_file = ""
    if args.signoff:
        reference = os.path.join(args.signoff, args.mode, args.corner, "sta.tsv")
        ref_ports, endpoints = signoff_slacks(reference)
        pins_file = os.path.join(args.work, f"sdc_{name}_{args.corner}.endpoints.txt")
        with open(pins_file, "w") as out:
            out.write("".join(f"{pin}\n" for pin in sorted({pin for sides in endpoints.values() for ends in sides.values() for pin in ends})))
    elif not reference:
        reference = os.path.join(args.work, f"sdc_{args.mode}_{args.corner}.reference.tsv")
        log = reference[:-4] + ".log"
        env = dict(base_env, HANDOFF_SDC=original, HANDOFF_SDC_PROCS="1", HANDOFF_SLACKS=reference,
                   HANDOFF_REFERENCE_PINS=reference[:-4] + "_pins.tsv")
        sessions.append((run_session([args.openroad, "-exit", "-no_splash", script], env, log), log,
                         "reference (sign-off's SDC with its procedures)"))
    delivered = os.path.join(args.work, f"sdc_{name}_{args.corner}.delivered.tsv")
    log = delivered[:-4] + ".log"
    env = dict(base_env, HANDOFF_SDC=os.path.abspath(args.sdc), HANDOFF_SDC_PROCS="0", HANDOFF_SLACKS=delivered,
               HANDOFF_PINS=pins_file, HANDOFF_PIN_SLACKS=delivered[:-4] + ".endpoints.tsv" if pins_file else "")
    sessions.append((run_session([args.sta, "-no_splash", "-exit", script], env, log), log,
                     "check (delivered SDC alone)"))
    for process, log, what in sessions:
        wait_session(process, log, what)

    new = read_slacks(delivered)
    if args.signoff:
        # An input counts by the worst of the endpoints whose worst path starts at it in
        # the sign-off's list, and the delivered session is read at the same endpoints
        pins = read_slacks(delivered[:-4] + ".endpoints.tsv")
        ref = {}
        for port, (direction, _, _) in new.items():
            ref[port] = ref_ports.get(port, (direction, None, None))
            if direction == "input":
                if port in endpoints:
                    values = []
                    for index, side in ((1, "max"), (2, "min")):
                        found = [pins[pin][index] for pin in endpoints[port].get(side, ()) if pins[pin][index] is not None]
                        values.append(min(found) if found else None)
                    new[port] = (direction, values[0], values[1])
                else:
                    new[port] = (direction, None, None)
    else:
        ref = read_slacks(reference)
    failures = []
    references = []
    if args.per_corner:
        corner = sdc_corner(args.sdc)
        if corner is None:
            failures.append(f"{args.sdc} names no corner in its first line")
        elif corner != args.corner:
            failures.append(f"{args.sdc} is written for {corner}, not {args.corner}")
        # The router's copy of the procedures and the sign-off's may take two
        # registers whose arrivals lie a fraction of a picosecond apart, so
        # the slacks judge the choice and the names are only reported
        chosen = read_references(reference[:-4] + "_pins.tsv")
        for clock, pins in sorted(sdc_references(args.sdc).items()):
            expected = chosen.get(clock, "none")
            same = "the same" if pins == {expected} else expected
            references.append(f"{clock} from {', '.join(sorted(pins))} (reference: {same})")
    if set(ref) != set(new):
        failures.append(f"the sessions list different ports: {sorted(set(ref) ^ set(new))[:4]}")

    rows = {}
    for port in sorted(set(ref) & set(new)):
        group = group_of(port)
        row = rows.setdefault(group, {"ports": 0, "diff": 0.0, "ref": ([], []), "new": ([], []),
                                      "paths": [0, 0]})
        row["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            a, b = ref[port][index], new[port][index]
            row["ref"][index - 1].append(a)
            row["new"][index - 1].append(b)
            if b is not None:
                row["paths"][index - 1] += 1
            if (a is None) != (b is None):
                failures.append(f"{port}: {check} path {'in the reference and none' if b is None else 'none in the reference and one'} "
                                f"with the delivered SDC")
            elif a is not None:
                difference = b - a
                row["diff"] = max(row["diff"], abs(difference))
                if abs(difference) > args.tolerance:
                    failures.append(f"{port}: {check} slack {b:.2f} ps with the delivered SDC, {a:.2f} ps in the reference "
                                    f"({difference:+.2f} ps, over {args.tolerance:g} ps)")

    source = "the sign-off's own report" if args.signoff else "the sign-off's SDC with its procedures"
    header = (f"{args.mode} mode at {args.corner}: worst slack (ps) at the ports, {source} (ref) against "
              f"{os.path.basename(args.sdc)} alone (delivered), on {os.path.basename(args.spef)}")
    columns = ("port group", "ports", "setup paths", "setup ref", "setup delivered", "hold paths", "hold ref",
               "hold delivered", "largest difference")
    widths = (22, 6, 12, 10, 16, 11, 9, 15, 19)
    lines = [header, "", "  ".join(f"{c:<{w}}" for c, w in zip(columns, widths)),
             "  ".join("-" * w for w in widths)]
    for name_, _, required in GROUPS + [("other", "", False)]:
        if name_ not in rows:
            if required:
                failures.append(f"{name_}: no port of this group was found")
            continue
        row = rows[name_]
        if required and row["paths"][0] == 0:
            failures.append(f"{name_}: no port of this group has a setup path with the delivered SDC")
        cells = (name_, str(row["ports"]), str(row["paths"][0]), worst(row["ref"][0]), worst(row["new"][0]),
                 str(row["paths"][1]), worst(row["ref"][1]), worst(row["new"][1]), f"{row['diff']:.2f}")
        lines.append("  ".join(f"{c:<{w}}" for c, w in zip(cells, widths)))
    lines.append("")
    if references:
        lines.append(f"budgets at {args.corner}: {'; '.join(references)}")
    lines.append(f"tolerance {args.tolerance:g} ps per port; reference {reference}; check {delivered}")
    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table + ".tmp", "w") as out:
            out.write(text + "\n")
    for failure in failures[:20]:
        print(f"FAIL handoff sdc: {failure}")
    if len(failures) > 20:
        print(f"FAIL handoff sdc: and {len(failures) - 20} more")
    if failures:
        return 1
    if args.table:
        os.replace(args.table + ".tmp", args.table)
    print(f"handoff sdc: {args.mode} at {args.corner} matches within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
