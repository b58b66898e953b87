"""Floorplan picture of ceibo_iqc from the shapes that scripts/layout_picture.tcl dumps."""

import argparse
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Cells by core_clk region, then by the other clocks, in legend order
REGIONS = [
    ("ingress", 0xE15759),
    ("correlate", 0x4E79A7),
    ("despread", 0xF28E2B),
    ("solve", 0x59A14F),
    ("taps", 0xB07AA1),
    ("config", 0xEDC948),
    ("ungated", 0x76B7B2),
    ("lb_clk", 0xFF9DA7),
    ("ring_clk", 0x9C755F),
    ("other", 0xC8C8C8),
]
OTHER_CLOCKS = {"lb_clk": "lb_clk", "ring_clk": "ring_clk", "other": "no flop reached"}

# Pin groups: name prefixes, color, tick length (um) and where the label sits
# along the group's span (0 at the west or south end)
PIN_GROUPS = [
    ("pass-through in", ("pt_in_",), 0x1F3B73, 2.0, 0.25),
    ("core_clk", ("core_clk", "core_rst_n"), 0x000000, 4.0, 0.5),
    ("pass-through out", ("pt_out_",), 0x1F3B73, 2.0, 0.3),
    ("tap port", ("tap_",), 0x8E2C8E, 4.0, 0.5),
    ("loopback", ("lb_",), 0xB22222, 2.0, 0.5),
    ("ring", ("ring_",), 0x2E7D32, 2.0, 0.5),
    ("scan", ("scan_",), 0x455A64, 2.0, 0.85),
]

TEXT = 0x202020
MACRO_EDGE = 0x303030
TRUNK = 0x000000
MARKED = 0xD4001C

OVERSAMPLING = 2

# Advance of one character of the view's stroke font, as a share of the text size
CHARACTER_WIDTH = 0.85


def parse_shapes(path):
    shapes = {"cell": [], "marked": [], "macro": [], "gate": [], "trunk_cell": [], "trunk_wire": [], "pin": []}
    source = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                source = line.split(" from ", 1)[-1].strip().rsplit("/", 1)[-1]
                continue
            try:
                box = db.DBox(*(float(value) for value in words[-4:]))
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: cannot read the box in: {line.strip()}")
            kind = words[0]
            if kind in ("die", "core"):
                shapes[kind] = box
            elif kind in shapes:
                shapes[kind].append((words[1:-4], box))
            else:
                sys.exit(f"{path}:{number}: unknown shape kind {kind}")
    for kind in ("die", "core"):
        if kind not in shapes:
            sys.exit(f"{path}: no {kind} line")
    if source is None:
        sys.exit(f"{path}: no line naming the database")
    for kind, least in (("cell", 1000), ("macro", 6), ("gate", 6), ("trunk_cell", 3), ("trunk_wire", 1), ("pin", 1)):
        if len(shapes[kind]) < least:
            sys.exit(f"{path}: {len(shapes[kind])} {kind} lines, expected at least {least}")
    return shapes, source


def pin_group(name):
    for index, (_, prefixes, *_rest) in enumerate(PIN_GROUPS):
        if name.startswith(prefixes):
            return index
    sys.exit(f"pin {name} belongs to no pin group")


def grown(box, size):
    """A box of at least size x size um around the centre of the given one."""
    center = box.center()
    half_width = max(box.width(), size) / 2
    half_height = max(box.height(), size) / 2
    return db.DBox(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)


def text_width(string, size):
    return CHARACTER_WIDTH * size * len(string)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("ceibo_iqc_picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1, hollow=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame if frame is not None else fill, width, hollow))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, size, rotate=False, halign="left", valign="bottom"):
        label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = size
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[halign]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[valign]
        self.top.shapes(layer).insert(label)
        return text_width(string, size)

    def save(self, path, area, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("cell-box-visible", "false"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, line_width, hollow in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, area, False)


def draw(shapes, source, path, width, marked_label):
    die = shapes["die"]
    picture = Picture()

    # Layers, lowest first
    die_layer = picture.layer(0xFFFFFF, 0x000000, 2, hollow=True)
    core_layer = picture.layer(0xFFFFFF, 0xA0A0A0, 1, hollow=True)
    region_layers = {name: picture.layer(color) for name, color in REGIONS}
    marked_layer = picture.layer(MARKED)
    macro_layer = picture.layer(0xFFFFFF, MACRO_EDGE, 2)
    pin_layers = [picture.layer(color) for _, _, color, _, _ in PIN_GROUPS]
    wire_layer = picture.layer(TRUNK, TRUNK, 2)
    trunk_layer = picture.layer(TRUNK, TRUNK, 1)
    gate_layer = picture.layer(0xFFFFFF, TRUNK, 2)
    label_layer = picture.layer(0xFFFFFF, 0xFFFFFF, 1)
    text_layer = picture.layer(TEXT, TEXT, 1)

    picture.box(die_layer, die)
    picture.box(core_layer, shapes["core"])

    for (region,), box in shapes["cell"]:
        if region not in region_layers:
            sys.exit(f"cell in unknown region {region}")
        picture.box(region_layers[region], box)
    for _, box in shapes["marked"]:
        picture.box(marked_layer, box)

    # SRAMs with their instance and master names along the long side
    for (name, master), box in shapes["macro"]:
        picture.box(macro_layer, box)
        short = name.split(".")[-2] if "." in name else name
        center = box.center()
        picture.text(text_layer, short, center.x - 1.5, center.y, 2.2, rotate=True, halign="center", valign="center")
        picture.text(text_layer, master, center.x + 1.7, center.y, 1.6, rotate=True, halign="center", valign="center")

    # Trunk wires and buffers
    for _, box in shapes["trunk_wire"]:
        picture.box(wire_layer, box)
    for _, box in shapes["trunk_cell"]:
        picture.box(trunk_layer, grown(box, 1.4))

    # Each gate's name goes beside it where it covers no SRAM and no trunk wire
    obstacles = [box for _, box in shapes["macro"] + shapes["trunk_wire"]]
    for (region,), box in shapes["gate"]:
        picture.box(gate_layer, grown(box, 2.2))
        label_width = text_width(region, 2.2)
        center = box.center()
        places = [(center.x + 1.9, center.y + 1.9), (center.x - 1.9 - label_width, center.y + 1.9),
                  (center.x + 1.9, center.y - 4.4), (center.x - 1.9 - label_width, center.y - 4.4)]
        for x, y in places:
            backing = db.DBox(x - 0.4, y - 0.7, x + label_width + 0.4, y + 2.9)
            if not any(backing.overlaps(obstacle) for obstacle in obstacles):
                break
        else:
            x, y = places[0]
            backing = db.DBox(x - 0.4, y - 0.7, x + label_width + 0.4, y + 2.9)
        picture.box(label_layer, backing)
        picture.text(text_layer, region, x, y, 2.2)

    # Pins as ticks out of the die edge, one label for each group
    spans = {}
    for (name,), box in shapes["pin"]:
        group = pin_group(name)
        _, _, _, length, _ = PIN_GROUPS[group]
        center = box.center()
        if abs(center.y - die.top) < 0.2:
            side, tick = "north", db.DBox(center.x - 0.1, die.top, center.x + 0.1, die.top + length)
        elif abs(center.y - die.bottom) < 0.2:
            side, tick = "south", db.DBox(center.x - 0.1, die.bottom - length, center.x + 0.1, die.bottom)
        elif abs(center.x - die.left) < 0.2:
            side, tick = "west", db.DBox(die.left - length, center.y - 0.1, die.left, center.y + 0.1)
        elif abs(center.x - die.right) < 0.2:
            side, tick = "east", db.DBox(die.right, center.y - 0.1, die.right + length, center.y + 0.1)
        else:
            sys.exit(f"pin {name} is not on the die edge")
        picture.box(pin_layers[group], tick)
        along = center.x if side in ("north", "south") else center.y
        low, high, _ = spans.get((group, side), (along, along, 0))
        spans[(group, side)] = (min(low, along), max(high, along), length)

    for (group, side), (low, high, length) in spans.items():
        label, _, _, _, anchor = PIN_GROUPS[group]
        along = low + anchor * (high - low)
        gap = length + 0.8
        if side == "north":
            picture.text(text_layer, label, along, die.top + gap, 2.2, halign="center")
        elif side == "south":
            picture.text(text_layer, label, along, die.bottom - gap, 2.2, halign="center", valign="top")
        elif side == "west":
            picture.text(text_layer, label, die.left - gap, along, 2.2, rotate=True, halign="center")
        else:
            picture.text(text_layer, label, die.right + gap, along, 2.2, rotate=True, halign="center", valign="top")

    # Legend under the die, with rows for the cells, the clock and the pins
    size = 1.8
    row = die.bottom - 12.5
    column = die.left + 30.0
    picture.text(text_layer, "core_clk regions", die.left, row + 1.3, 2.0, valign="center")
    for name, _ in REGIONS:
        if name in OTHER_CLOCKS:
            continue
        picture.box(region_layers[name], db.DBox(column, row, column + 2.6, row + 2.6))
        column += 3.4 + picture.text(text_layer, name, column + 3.4, row + 1.3, size, valign="center") + 3.0

    row -= 5.0
    column = die.left + 30.0
    picture.text(text_layer, "other cells", die.left, row + 1.3, 2.0, valign="center")
    for name, label in OTHER_CLOCKS.items():
        picture.box(region_layers[name], db.DBox(column, row, column + 2.6, row + 2.6))
        column += 3.4 + picture.text(text_layer, label, column + 3.4, row + 1.3, size, valign="center") + 3.0
    if shapes["marked"]:
        picture.box(marked_layer, db.DBox(column, row, column + 2.6, row + 2.6))
        picture.text(text_layer, marked_label, column + 3.4, row + 1.3, size, valign="center")

    row -= 5.0
    column = die.left + 30.0
    picture.text(text_layer, "clock", die.left, row + 1.3, 2.0, valign="center")
    picture.box(wire_layer, db.DBox(column, row + 1.1, column + 5.0, row + 1.5))
    picture.box(trunk_layer, db.DBox(column + 1.8, row + 0.6, column + 3.2, row + 2.0))
    column += 6.0 + picture.text(text_layer, "core_clk trunk and its buffers", column + 6.0, row + 1.3, size, valign="center") + 4.0
    picture.box(gate_layer, db.DBox(column + 0.2, row + 0.2, column + 2.4, row + 2.4))
    column += 3.4 + picture.text(text_layer, "regional gate", column + 3.4, row + 1.3, size, valign="center") + 4.0
    picture.box(macro_layer, db.DBox(column + 0.2, row + 0.2, column + 2.4, row + 2.4))
    picture.text(text_layer, "SRAM (instance, master)", column + 3.4, row + 1.3, size, valign="center")

    row -= 5.0
    column = die.left + 30.0
    picture.text(text_layer, "pins", die.left, row + 1.3, 2.0, valign="center")
    for index, (label, _, _, _, _) in enumerate(PIN_GROUPS):
        if label == "pass-through out":
            continue
        name = {"pass-through in": "pass-through", "core_clk": "core_clk, core_rst_n"}.get(label, label)
        picture.box(pin_layers[index], db.DBox(column, row + 0.2, column + 2.6, row + 2.4))
        column += 3.4 + picture.text(text_layer, name, column + 3.4, row + 1.3, size, valign="center") + 3.0

    row -= 5.0
    picture.text(text_layer, f"ceibo_iqc {die.width():.3f} x {die.height():.3f} um, {source}, signal routing hidden, "
                 "cells colored by the nearest flop's clock", die.left, row + 1.3, 1.7, valign="center")

    area = db.DBox(die.left - 9.0, row - 2.0, die.right + 9.0, die.top + 9.0)
    picture.save(path, area, width)


def mark_generator(path, source):
    """Add text chunks that name this script and the database after the PNG header."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        sys.exit(f"{path} is not a PNG")
    chunks = b""
    for key, value in (("Software", "scripts/layout_picture.py"), ("Source", source)):
        body = key.encode() + b"\0" + value.encode()
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", help="shape list written by scripts/layout_picture.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--marked-label", default="marked cells", help="legend of the marked cells")
    arguments = parser.parse_args()
    shapes, source = parse_shapes(arguments.shapes)
    draw(shapes, source, arguments.picture, arguments.width, arguments.marked_label)
    mark_generator(arguments.picture, source)
    print(f"picture: wrote {arguments.picture}")


if __name__ == "__main__":
    main()
