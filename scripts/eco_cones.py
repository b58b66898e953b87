#!/usr/bin/env python3
"""Write the logic cones that a functional change copies into the layout.

Both netlists come from the same synthesis, one of the frozen RTL and one of the
patched RTL. Registers, macros and ports bound the cones and keep their names
across the two, while gate and net names are not comparable: flat synthesis
restructures logic far from the change. So the cones of the new registers and
of the registers that the change plans to touch are copied whole from the
patched netlist, and equivalence with the patched RTL proves the plan.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Cells that bound a cone: sequential cells, clock gates and macros
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}            # instance -> master
        self.pins = {}             # instance -> {pin: net}
        self.driver = {}           # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "/*", "//")):
                continue
            port = PORT.match(statement + ";")
            if port:
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            name = clean(name)
            self.cells[name] = master
            pins = read_connections(connections)
            self.pins[name] = pins
            for pin, net in pins.items():
                if directions.get((master, pin)) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def is_boundary(self, name):
        return BOUNDARY.match(self.cells[name]) is not None


def read_connections(text):
    """Pin to net, with each bit of a concatenation as PIN[BIT], most significant first."""
    pins = {}
    for pin, value in CONNECTION.findall(text):
        value = value.strip()
        if not value:
            continue
        if value.startswith("{"):
            bits = [clean(bit) for bit in value[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = clean(value)
    return pins


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def roots(netlist):
    """Every input pin of a boundary cell but its clock."""
    found = {}
    for name, pins in netlist.pins.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in pins.items():
            if (netlist.cells[name], pin) in DIRECTIONS and DIRECTIONS[(netlist.cells[name], pin)] == "INPUT" \
                    and pin not in ("CLK", "CE"):
                found[(name, pin)] = net
    return found


def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}" if re.search(r"[\[\]$\\ ]", text) else text


def main():
    global DIRECTIONS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers of the frozen RTL (u_unit.name[bit]) whose next state the change alters")
    parser.add_argument("--layout", required=True,
                        help="netlist of the layout that the ECO edits, for the gates that the change leaves dead")
    parser.add_argument("--except-toml", required=True,
                        help="the frozen check's exceptions: the dead gates and the new registers")
    parser.add_argument("--prefix", default="eco_clip", help="name prefix of the copied cells and nets")
    parser.add_argument("--tcl", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS = read_directions(args.lef)
    frozen = Netlist(args.frozen, DIRECTIONS)
    patched = Netlist(args.patched, DIRECTIONS)
    patched_roots = roots(patched)
    new_registers = sorted(name for name in patched.cells if patched.is_boundary(name) and name not in frozen.cells)
    gone_registers = sorted(name for name in frozen.cells if frozen.is_boundary(name) and name not in patched.cells)
    planned = set(args.changed)
    touched = sorted(name for name in patched.cells if patched.is_boundary(name) and name.split("$")[0] in planned)
    unmatched = sorted(planned - {name.split("$")[0] for name in touched})
    changed = sorted(root for root in patched_roots if root[0] in new_registers or root[0] in touched)

    # Cones of the changed roots, through combinational cells of the patched netlist
    copied = set()
    leaves = set()
    stack = [patched_roots[root] for root in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = patched.driver.get(net)
        if source is None:
            print(f"eco_cones: net {net} has no driver", file=sys.stderr)
            return 1
        if source[0] == "port" or patched.is_boundary(source[0]):
            leaves.add(net)
            continue
        name = source[0]
        copied.add(name)
        for pin, input_net in patched.pins[name].items():
            if DIRECTIONS.get((patched.cells[name], pin)) == "INPUT":
                stack.append(input_net)

    # Cone of each register group alone, for the plan's count (cells shared
    # between groups count in each)
    def cone(nets):
        cells = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            source = patched.driver.get(net)
            if source is None or source[0] == "port" or patched.is_boundary(source[0]):
                continue
            cells.add(source[0])
            stack.extend(input_net for pin, input_net in patched.pins[source[0]].items()
                         if DIRECTIONS.get((patched.cells[source[0]], pin)) == "INPUT")
        return cells

    groups = defaultdict(list)
    for root in changed:
        groups[re.split(r"[\[$]", root[0])[0]].append(patched_roots[root])
    group_sizes = {group: len(cone(nets)) for group, nets in sorted(groups.items())}

    # Names in the layout
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(sorted(copied))}
    net_names = {}
    for name in sorted(copied):
        for pin, net in patched.pins[name].items():
            if DIRECTIONS.get((patched.cells[name], pin)) == "OUTPUT":
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
    for name in new_registers:
        for pin, net in patched.pins[name].items():
            if DIRECTIONS.get((patched.cells[name], pin)) == "OUTPUT":
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def layout_net(net):
        if net in net_names:
            return ["new", net_names[net]]
        source = patched.driver[net]
        if source[0] == "port":
            return ["port", source[1]]
        return ["pin", source[0], source[1]]

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.frozen} and {args.patched}. Do not edit.\n")
        out.write("# cells: name master; new registers: name master, then the frozen registers on its clock net\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            out.write(f"  {{{cell_names[name]} {patched.cells[name]}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            clock = patched.pins[name].get("CLK", "")
            peers = clock_peers(patched, clock, frozen.cells)
            if not peers:
                print(f"eco_cones: no register of the frozen design shares the clock of {name}", file=sys.stderr)
                return 1
            out.write(f"  {{{tcl_word(name)} {patched.cells[name]} {{{' '.join(tcl_word(peer) for peer in peers)}}}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net, name in net_names.items():
            out.write(f"  {name}\n")
        out.write("}\n")
        out.write("# each pin: cell or register, pin, then the net as new NAME, pin INSTANCE PIN, or port NAME\n")
        out.write("set eco_pins {\n")
        for name in sorted(copied):
            for pin, net in sorted(patched.pins[name].items()):
                out.write(f"  {{{cell_names[name]} {pin} {{{' '.join(tcl_word(word) for word in layout_net(net))}}}}}\n")
        for name in new_registers:
            for pin, net in sorted(patched.pins[name].items()):
                if pin == "CLK":
                    continue
                out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in layout_net(net))}}}}}\n")
        for root in changed:
            if root[0] in new_registers:
                continue
            name, pin = root
            out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in layout_net(patched_roots[root]))}}}}}\n")
        out.write("}\n")

    # Gates of the layout that drive only the touched registers' old cones
    layout = Netlist(args.layout, DIRECTIONS)
    dead_pins = {(name, pin) for name, pin in changed if name in layout.cells}
    missing = [name for name, pin in changed if name not in layout.cells and name not in new_registers]
    if missing:
        print(f"eco_cones: the layout has no register {missing[0]}", file=sys.stderr)
        return 1
    outputs = defaultdict(list)
    for net, (name, pin) in layout.driver.items():
        if name != "port":
            outputs[name].append(net)
    dead = set()
    grew = True
    while grew:
        grew = False
        for name, master in layout.cells.items():
            if name in dead or layout.is_boundary(name) or not outputs[name] or master.startswith(("TIE", "TAP", "FILL", "DECAP")):
                continue
            loads = [load for net in outputs[name] for load in layout.loads[net]]
            ports = [net for net in outputs[name] if net in layout.outputs]
            if not ports and all(load[0] in dead or load in dead_pins for load in loads):
                dead.add(name)
                grew = True

    with open(args.tcl, "a") as out:
        out.write("# gates of the layout that the change leaves without loads\n")
        out.write("set eco_dead {\n")
        for name in sorted(dead):
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")

    with open(args.except_toml, "w") as out:
        out.write("# Generated by scripts/eco_cones.py (make clip-except) from the layout's netlist and the patched\n")
        out.write("# synthesis. Do not edit. The gates drive only the old cones of the touched registers, so the\n")
        out.write("# ECO removes them, and the new registers are the clock tree's new sinks.\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        for name in sorted(dead) + new_registers:
            out.write(f'    "{name}",\n')
        out.write("]\n")

    masters = Counter(patched.cells[name] for name in copied)
    with open(args.report, "w") as report:
        report.write(f"register pins whose cones are copied {len(changed)}\n")
        for root in changed:
            report.write(f"  {root[0]}/{root[1]}\n")
        report.write(f"registers new {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} {patched.cells[name]}\n")
        report.write(f"registers touched {len(touched)}\n")
        report.write(f"registers gone {len(gone_registers)}\n")
        report.write(f"cells copied {len(copied)}\n")
        report.write(f"gates left dead {len(dead)}\n")
        report.write("cone of each register group\n")
        for group, size in group_sizes.items():
            report.write(f"  {group} {size}\n")
        report.write(f"leaf nets {len(leaves)}\n")
        report.write("cells copied by master\n")
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"  {master} {count}\n")

    print(f"eco_cones: {len(new_registers)} new and {len(touched)} touched registers, "
          f"{len(copied)} cells to copy, {len(leaves)} leaf nets, {len(dead)} gates left dead")
    if gone_registers:
        print(f"eco_cones: registers of the frozen design are gone: {' '.join(gone_registers[:5])}", file=sys.stderr)
        return 1
    if unmatched:
        print(f"eco_cones: no register for {' '.join(unmatched)}", file=sys.stderr)
        return 1
    return 0


def clock_peers(netlist, clock, frozen_cells):
    """Registers of the frozen design on the same clock net, which give the region."""
    return sorted(name for name, pin in netlist.loads.get(clock, []) if pin == "CLK" and name in frozen_cells)


DIRECTIONS = {}

if __name__ == "__main__":
    sys.exit(main())
