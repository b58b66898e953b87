#!/usr/bin/env python3
"""Compare the signal pins of a layout with a released one, edge by edge and position by position."""

import argparse
import re
import sys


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


def edge_order(die, pins):
    """Pins by edge, west to east on the north and south edges and south to north on the others."""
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
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout to compare")
    parser.add_argument("--table", help="file for the table of pins by edge")
    args = parser.parse_args()

    try:
        released_die, released = def_pins(args.released)
        die, pins = def_pins(args.layout)
        released_edges = edge_order(released_die, released)
        edges = edge_order(die, pins)
    except (OSError, ValueError) as error:
        print(f"FAIL the pin order comparison could not run: {error}")
        return 1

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
