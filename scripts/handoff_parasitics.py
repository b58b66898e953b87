#!/usr/bin/env python3
"""Deliver one corner's SPEF from the sign-off run of the hand-off's layout.

The sign-off command extracts the final layout itself and times it on that
extraction, so the chip gets that file, and only from a run of this layout.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

VERDICTS = ("PASS", "OPEN")


def fail(message):
    print(f"FAIL handoff parasitics: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in re.findall(r"\d+", width))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path, top):
    """Nets of the top module, and each instance pin's net."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    nets, ports = set(), set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
    for kind, width, name in declaration.findall(body):
        expanded = bits(width, verilog_name(name))
        nets.update(expanded)
        if kind != "wire":
            ports.update(expanded)
    pins = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)", re.S)
    for master, name, connections in instance.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = verilog_name(name)
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                words = [word.strip() for word in net[1:-1].split(",")]
                for index, word in enumerate(reversed(words)):
                    pins[f"{name}:{pin}[{index}]"] = verilog_name(word)
            elif net:
                pins[f"{name}:{pin}"] = verilog_name(net)
    if not pins:
        fail(f"no instance found in {path}")
    return nets, ports, pins


def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def check_spef(path, top, nets, ports, pins):
    """Every D_NET must be a net of the netlist and every pin of its CONN
    section a pin on that net, and every net of the netlist that joins two
    pins or more (a port counts as one) must be in the SPEF with all its pins.
    Returns the count of nets and pins checked."""
    names = {}
    seen_nets, seen_pins = set(), set()
    design = None
    problems = []
    checked_nets = checked_pins = 0
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
                continue
            if line.startswith("*D_NET "):
                word = line.split()[1]
                net = spef_name(names.get(word, word))
                checked_nets += 1
                seen_nets.add(net)
                if net not in nets:
                    problems.append(f"net {net} is not in the netlist")
                section = None
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if section == "names" and re.fullmatch(r"\*\d+", keyword):
                    names[keyword] = line.split(None, 1)[1].strip()
                    continue
                if keyword == "*CONN":
                    section = "conn"
                elif keyword in ("*CAP", "*RES", "*END", "*PORTS", "*INDUCTANCE"):
                    section = None
                    if keyword == "*END":
                        net = None
                elif section == "conn" and keyword in ("*I", "*P"):
                    word = line.split()[1]
                    if keyword == "*P":
                        port = spef_name(names.get(word, word))
                        if port not in ports:
                            problems.append(f"port {port} of net {net} is not in the netlist")
                        continue
                    reference, _, pin = word.rpartition(":")
                    instance = spef_name(names.get(reference, reference))
                    checked_pins += 1
                    seen_pins.add(f"{instance}:{pin}")
                    found = pins.get(f"{instance}:{pin}")
                    if found != net:
                        problems.append(f"pin {instance}/{pin} is on "
                                        f"{'no net' if found is None else found} in the netlist, "
                                        f"on {net} in the SPEF")
            if len(problems) >= 5:
                break
    connections = dict.fromkeys(ports, 1)
    for net_name in pins.values():
        connections[net_name] = connections.get(net_name, 0) + 1
    if not problems:
        for net_name in sorted(nets):
            if connections.get(net_name, 0) >= 2 and net_name not in seen_nets:
                problems.append(f"net {net_name} of the netlist is not in the SPEF")
                break
        for pin, net_name in sorted(pins.items()):
            if connections[net_name] >= 2 and pin not in seen_pins:
                problems.append(f"pin {pin.replace(':', '/')} on {net_name} in the netlist is not in the SPEF")
                break
    if design != top:
        problems.insert(0, f"the SPEF is of design {design}, not {top}")
    if checked_nets == 0:
        problems.append("the SPEF has no net")
    if problems:
        for problem in problems[:5]:
            print(f"FAIL handoff parasitics: {path}: {problem}")
        fail(f"{path} does not belong to the delivered netlist")
    return checked_nets, checked_pins


def signed_file(report, report_path, path):
    """The file's checksum, which the sign-off's report must give for it."""
    relative = os.path.relpath(os.path.abspath(path))
    if not os.path.isfile(relative):
        fail(f"cannot read {relative}")
    recorded = report.get("inputs", {}).get(relative)
    if recorded is None:
        fail(f"{report_path} does not list {relative} among its inputs, so it signed off another layout")
    current = digest(relative)
    if recorded != current:
        fail(f"{report_path} signed off another version of {relative} (sha256 {recorded[:12]}, now {current[:12]}); "
             "run the sign-off again")
    if os.path.getmtime(report_path) < os.path.getmtime(relative):
        fail(f"{report_path} is older than {relative}; run the sign-off again")
    return relative, current


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", required=True, help="the sign-off configuration's name")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF that the sign-off read")
    parser.add_argument("--gds", required=True, help="the final GDS that the sign-off read")
    parser.add_argument("--netlist", required=True, help="the delivered netlist")
    parser.add_argument("--top", default="ceibo_iqc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="where the source and checks are noted")
    args = parser.parse_args()

    # The sign-off run of this layout
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{args.signoff} holds no sign-off run (no report.json); run the sign-off on this layout first")
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        fail(f"cannot read {report_path}: {error}")
    if report.get("name") != args.name or report.get("top") != args.top:
        fail(f"{report_path} is the run of {report.get('name')} ({report.get('top')}), not of {args.name} ({args.top})")
    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        fail(f"{report_path} gives SIGNOFF {verdict}, and only {' or '.join(VERDICTS)} signs the layout off")
    layout, layout_digest = signed_file(report, report_path, args.layout)
    gds, gds_digest = signed_file(report, report_path, args.gds)
    source = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    if not os.path.isfile(source):
        fail(f"the sign-off run wrote no {source}")
    if not os.path.getmtime(layout) <= os.path.getmtime(source) <= os.path.getmtime(report_path):
        fail(f"{source} was not written by the sign-off run of {report_path} on {layout}")

    # The same nets and pins as the delivered netlist
    nets, ports, pins = read_netlist(args.netlist, args.top)
    checked_nets, checked_pins = check_spef(source, args.top, nets, ports, pins)

    source_digest = digest(source)
    if os.path.isfile(args.out) and digest(args.out) == source_digest:
        action = "unchanged"
    else:
        shutil.copyfile(source, args.out + ".tmp")
        os.replace(args.out + ".tmp", args.out)
        action = "copied"
    lines = [f"{args.out}: {action} from {source}",
             f"sha256 {source_digest}",
             f"sign-off {args.name}, SIGNOFF {verdict}, {report_path}",
             f"layout {layout}, sha256 {layout_digest}",
             f"layout {gds}, sha256 {gds_digest}",
             f"{checked_nets} nets and {checked_pins} instance pins found on the same nets of {args.netlist}, "
             "and every net of two pins or more of it in the SPEF"]
    with open(args.record, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff parasitics: {line}" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
