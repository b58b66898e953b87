#!/usr/bin/env python3
"""Compare the signal pins of a layout with a released one, edge by edge and position by position.

With --order-only the layout may have another outline: every pin must keep its
released edge, layer, size and place in the order along its edge, each
pass-through input must sit straight above its output, and the tap port must
keep the least span that flow/geometry.tcl sets.
"""

import argparse
import re
import sys
from pathlib import Path

GEOMETRY = Path(__file__).resolve().parent.parent / "flow" / "geometry.tcl"


def def_pins(path):
    """The die area and every signal pin of a DEF: name -> (layer, shape, placement, orientation)."""
    die = None
    section = []
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            if line.startswith("PINS "):
                section = [line]
                continue
            if section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if die is None or len(die) != 4:
        raise ValueError(f"{path}: no DIEAREA with two points")
    if not section or not section[-1].startswith("END PINS"):
        raise ValueError(f"{path}: no complete PINS section")

    declared = int(section[0].split()[1])
    statements = " ".join(line.strip() for line in section[1:-1]).split(";")
    if statements[-1].strip():
        raise ValueError(f"{path}: the PINS section ends inside a pin: {statements[-1].strip()[:60]}")
    pins = {}
    count = 0
    for statement in statements[:-1]:
        words = statement.split()
        if not words or words[0] != "-":
            raise ValueError(f"{path}: cannot parse pin '{statement.strip()[:60]}'")
        count += 1
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(layers) != 1 or len(places) != 1:
            raise ValueError(f"{path}: {name} has {len(layers)} shapes and {len(places)} placements, not one each")
        layer, *shape = layers[0]
        x, y, orientation = places[0]
        pins[name] = (layer, tuple(int(value) for value in shape), (int(x), int(y)), orientation)
    if count != declared:
        raise ValueError(f"{path}: PINS declares {declared} pins and lists {count}")
    return die, pins


# A pin shape's corners, turned as DEF orients them about the pin's origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_box(pin):
    _, (x_low, y_low, x_high, y_high), (x, y), orientation = pin
    if orientation not in TURNS:
        raise ValueError(f"orientation {orientation}")
    corners = [TURNS[orientation](*corner) for corner in ((x_low, y_low), (x_high, y_high))]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge_centres(die, pins):
    """Twice the centre and the name of every pin by edge, sorted west to east or south to north."""
    x_low, y_low, x_high, y_high = die
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, pin in pins.items():
        left, bottom, right, top = placed_box(pin)
        if top == y_high:
            edges["north"].append((left + right, name))
        elif bottom == y_low:
            edges["south"].append((left + right, name))
        elif left == x_low:
            edges["west"].append((bottom + top, name))
        elif right == x_high:
            edges["east"].append((bottom + top, name))
        else:
            raise ValueError(f"{name} at ({left}, {bottom}) to ({right}, {top}) touches no edge of the die")
    return {edge: sorted(found) for edge, found in edges.items()}


def edge_order(die, pins):
    """Pins by edge, west to east on the north and south edges and south to north on the others."""
    return {edge: [name for _, name in found] for edge, found in edge_centres(die, pins).items()}


def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                return int(found.group(1))
            if line.startswith(("PINS ", "COMPONENTS ")):
                break
    raise ValueError(f"{path}: no UNITS DISTANCE MICRONS before the pins")


def tap_span_minimum():
    found = re.search(r"^set ::iqc_tap_pin_span_min (\S+)", GEOMETRY.read_text(), re.MULTILINE)
    if not found:
        raise ValueError(f"{GEOMETRY}: no iqc_tap_pin_span_min")
    return float(found.group(1))


def size(pin):
    left, bottom, right, top = placed_box(pin)
    return right - left, top - bottom


def order_misses(released_die, released, die, pins, units, span_minimum):
    """Differences in edge, layer, size and order, pass-through inputs off their outputs, and a short tap port."""
    misses = []
    released_centres = edge_centres(released_die, released)
    centres = edge_centres(die, pins)
    released_edge = {name: edge for edge, found in released_centres.items() for _, name in found}
    edge_of = {name: edge for edge, found in centres.items() for _, name in found}
    centre_of = {name: centre for found in centres.values() for centre, name in found}

    taps = [placed_box(pin) for name, pin in pins.items() if name.startswith("tap_")]
    span = (max(box[2] for box in taps) - min(box[0] for box in taps)) / units if taps else 0.0
    if span < span_minimum:
        misses.append(f"the tap port spans {span:.3f} um, less than {span_minimum} um")

    for name in sorted(set(released) ^ set(pins)):
        where = "released layout" if name in released else "layout"
        misses.append(f"{name} is only in the {where}")
    for name in sorted(set(released) & set(pins)):
        if edge_of[name] != released_edge[name]:
            misses.append(f"{name} is on the {edge_of[name]} edge, released {released_edge[name]}")
        if pins[name][0] != released[name][0]:
            misses.append(f"{name} is on {pins[name][0]}, released {released[name][0]}")
        if size(pins[name]) != size(released[name]):
            width, height = size(pins[name])
            released_width, released_height = size(released[name])
            misses.append(f"{name} is {width} by {height}, released {released_width} by {released_height}")

    for edge, released_found in released_centres.items():
        names = [name for _, name in released_found]
        found = [name for _, name in centres[edge]]
        for position in range(max(len(names), len(found))):
            expected = names[position] if position < len(names) else "-"
            got = found[position] if position < len(found) else "-"
            if expected != got:
                misses.append(f"{edge} position {position + 1} holds {got}, released {expected}")
        for (centre, name), (next_centre, next_name) in zip(centres[edge], centres[edge][1:]):
            if centre == next_centre:
                misses.append(f"{name} and {next_name} share a centre on the {edge} edge")

    pairs = [(name, "pt_out_" + name[len("pt_in_"):]) for name in sorted(released) if name.startswith("pt_in_")]
    for upper, lower in pairs:
        if upper not in pins or lower not in pins:
            continue
        if (edge_of[upper], edge_of[lower]) != ("north", "south"):
            misses.append(f"{upper} is on the {edge_of[upper]} edge and {lower} on the {edge_of[lower]} edge")
        elif centre_of[upper] != centre_of[lower]:
            misses.append(f"{upper} at x {centre_of[upper] / 2 / units:.3f} is not above {lower} at x {centre_of[lower] / 2 / units:.3f}")

    return misses, len(pairs), len(taps), span


def report_order(args, released_edges, edges, misses, pins, pairs, taps, span):
    rows = [f"{edge:6} {len(names):5} {len(edges[edge]):5}  {' '.join(edges[edge][:2])} ... {' '.join(edges[edge][-2:])}"
            for edge, names in released_edges.items()]
    lines = ["edge   released layout  first and last pins"] + rows
    lines.append(f"pass-through pairs {pairs}, tap port {taps} pins over {span:.3f} um")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"FAIL pin order: {len(misses)} differences from the released order, first: {misses[0]}")
        for miss in misses[1:10]:
            print(f"  {miss}")
        return 1
    print(f"pass pin order: {len(pins)} signal pins on their released edges and layers, in the released order, "
          f"each pass-through input above its output")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout to compare")
    parser.add_argument("--table", help="file for the table of pins by edge")
    parser.add_argument("--order-only", action="store_true",
                        help="compare edge, layer, size and order alone, for a layout on another outline")
    args = parser.parse_args()

    try:
        released_die, released = def_pins(args.released)
        die, pins = def_pins(args.layout)
        released_edges = edge_order(released_die, released)
        edges = edge_order(die, pins)
        if args.order_only:
            units = def_units(args.layout)
            if def_units(args.released) != units:
                raise ValueError("the two DEFs have different units")
            misses, pairs, taps, span = order_misses(released_die, released, die, pins, units, tap_span_minimum())
    except (OSError, ValueError) as error:
        print(f"FAIL the pin order comparison could not run: {error}")
        return 1

    if args.order_only:
        return report_order(args, released_edges, edges, misses, pins, pairs, taps, span)

    misses = []
    if die != released_die:
        misses.append(f"die area {die} differs from the released {released_die}")
    for name in sorted(set(released) ^ set(pins)):
        where = "released layout" if name in released else "layout"
        misses.append(f"{name} is only in the {where}")
    rows = []
    for edge, names in released_edges.items():
        found = edges[edge]
        for position in range(max(len(names), len(found))):
            expected = names[position] if position < len(names) else "-"
            got = found[position] if position < len(found) else "-"
            if expected != got:
                misses.append(f"{edge} position {position + 1} holds {got}, released {expected}")
            elif pins[got] != released[expected]:
                misses.append(f"{edge} position {position + 1}, {got}: {pins[got]} differs from the released {released[expected]}")
        rows.append(f"{edge:6} {len(names):5} {len(found):5}  {' '.join(found[:2])} ... {' '.join(found[-2:])}")

    lines = ["edge   released layout  first and last pins"] + rows
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"FAIL pin order: {len(misses)} differences from the released layout, first: {misses[0]}")
        return 1
    print(f"pass pin order: {len(pins)} signal pins in the released order and shapes on every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
