#!/usr/bin/env python3

import argparse
import collections
import math
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

# UNITS
# Patterns match instance names with the DEF escapes removed.
UNITS = [
    ("bank0", "bank 0", "#1b3f8f", r"g_bank\[0\]\."),
    ("bank1", "bank 1", "#4a90e2", r"g_bank\[1\]\."),
    ("bank2", "bank 2", "#138a7a", r"g_bank\[2\]\."),
    ("bank3", "bank 3", "#7cc96a", r"g_bank\[3\]\."),
    ("xbar", "crossbar", "#ff5a00", r"u_xbar_(west|east)\."),
    ("egress", "egress, completion path, payload", "#d62728", r"u_(egress|cpl_path|cpl_west|cpl_east|payload)\."),
    ("owner", "ownership table, AHB-Lite", "#9c5fc4", r"u_owner\."),
    ("queue", "completion queues", "#f29ac4", r"g_port\[\d+\]\.u_cpl_queue\."),
    ("port", "ports", "#d8c46a", r"g_port\[\d+\]\."),
]
OTHER = ("other", "clock tree, repair buffers, taps", "#c8c8c8")
BACKGROUND = "#ffffff"
FRAME = "#303030"

# Synthesis keeps the names of registers and macros only. Its numbered logic
# cells (_012345_) and the remapped ones (remap123) are given the unit of
# the registers nearest to them in the netlist. Clock tree, repair buffers,
# taps and the few top-level registers stay grey.
ANONYMOUS = re.compile(r"_\d+_|remap\d+")
FILL = re.compile(r"FILLER")

# Scan and clock pins join registers of different units, and a net of high
# fanout joins many, so neither counts as a connection.
SKIP_PINS = {"SI", "SE", "CLK", "GCLK"}
MAX_FANOUT = 32

# PICTURE LAYOUT
# Lengths in um. The view's screen font does not turn, so a macro narrower
# than LABEL_WIDTH gets its name spelt downwards, a letter a line.
MARGIN = 1.0
LEGEND_HEIGHT = 26.0
LEGEND_COLUMNS = (2.0, 28.0, 76.0)
SWATCH = 3.0
LINE_PITCH = 4.0
LETTER_PITCH = 3.4
LABEL_WIDTH = 12.0
MARK_RING = 1.5


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = [word for word in line.split() if word != ";"]
                if len(words) == 2 and words[0] == "MACRO":
                    macro, size, kind = words[1], None, None
                elif macro and len(words) == 2 and words[0] == "CLASS" and kind is None:
                    kind = words[1]
                elif macro and len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    if size is None:
                        sys.exit(f"unit_picture: no SIZE for {macro} in {path}")
                    masters[macro] = (*size, kind)
                    macro = None
    return masters


def read_def(path):
    units = 1000.0
    die = None
    components = []
    nets = []
    section = None
    statement = ""
    connections = None
    reading = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[:2] == ["END", section]:
                if connections:
                    nets.append(connections)
                section = None
                connections = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                placed = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if placed:
                    name, master, x, y, orient = placed.groups()
                    components.append((unescape(name), master, float(x) / units, float(y) / units, orient))
                statement = ""
                continue

            # NETS
            # Only the connection list at the head of each net is read, up
            # to its first property. Clock nets are dropped.
            if words[0] == "-":
                if connections:
                    nets.append(connections)
                connections = []
                reading = True
                words = words[2:]
            elif words[0] != "(":
                reading = False
            if "USE" in words and words[words.index("USE") + 1:][:1] == ["CLOCK"]:
                connections = []
                reading = False
            if not reading:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    reading = False
                    break
                if word == "(" and index + 2 < len(words):
                    instance, pin = words[index + 1], words[index + 2]
                    if instance != "PIN" and pin not in SKIP_PINS:
                        connections.append(unescape(instance))

    if die is None:
        sys.exit(f"unit_picture: no DIEAREA in {path}")
    if not components:
        sys.exit(f"unit_picture: no placed components in {path}")
    if not nets:
        sys.exit(f"unit_picture: no nets in {path}")
    return die, components, nets


def named_unit(name):
    for key, _, _, pattern in UNITS:
        if re.match(pattern, name):
            return key
    return None


def assign_units(components, nets, masters):
    unit = {}
    anonymous = set()
    for name, master, *_ in components:
        if master not in masters:
            sys.exit(f"unit_picture: no LEF macro {master} for {name}")
        if FILL.match(name):
            continue
        key = named_unit(name)
        if key:
            unit[name] = key
        elif ANONYMOUS.fullmatch(name):
            anonymous.add(name)
        else:
            unit[name] = OTHER[0]
    registers = collections.Counter(unit.values())

    # NEAREST REGISTERS
    # Breadth-first from every named cell at once. At each step a logic cell
    # takes the unit that most of its neighbours already hold.
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > MAX_FANOUT:
            continue
        for member in members:
            if member in anonymous:
                neighbours[member].extend(other for other in members if other != member)
    frontier = set(anonymous)
    while frontier:
        found = {}
        for name in frontier:
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if unit.get(other, OTHER[0]) != OTHER[0])
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        frontier -= set(found)
    for name in frontier:
        unit[name] = OTHER[0]

    # SUMMARY
    cells = collections.Counter(unit.values())
    for key, label, *_ in UNITS + [OTHER]:
        print(f"unit_picture: {label:34s} {cells[key]:6d} cells, {registers[key]:6d} by name")
    print(f"unit_picture: {len(frontier)} logic cells reach no register and are drawn grey")
    return unit


def cell_box(master, x, y, orient, masters):
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def rgb(colour):
    return numpy.array([int(colour[index:index + 2], 16) / 255.0 for index in (1, 3, 5)])


def raster(die, components, unit, masters, scale):
    keys = [key for key, *_ in UNITS] + [OTHER[0]]
    width = int(math.ceil(die.width() * scale))
    height = int(math.ceil(die.height() * scale))
    cover = numpy.zeros((len(keys), height, width))

    # AREA PER PIXEL
    for name, master, x, y, orient in components:
        if name not in unit or masters[master][2] == "BLOCK":
            continue
        box = cell_box(master, x, y, orient, masters)
        layer = keys.index(unit[name])
        x0, x1 = (box.left - die.left) * scale, (box.right - die.left) * scale
        y0, y1 = (box.bottom - die.bottom) * scale, (box.top - die.bottom) * scale
        for column in range(int(x0), min(int(math.ceil(x1)), width)):
            along = min(x1, column + 1) - max(x0, column)
            for row in range(int(y0), min(int(math.ceil(y1)), height)):
                cover[layer, row, column] += along * (min(y1, row + 1) - max(y0, row))

    # COLOUR
    # A pixel takes the colour of the unit with most cell area in it, and
    # grey only where no unit has any. Half a pixel of cells gives full
    # colour. The fade is kept to four steps so that the PNG stays small.
    colours = numpy.array([rgb(colour) for *_, colour, _ in UNITS] + [rgb(OTHER[2])])
    units = cover[:-1]
    winner = numpy.where(units.max(axis=0) > 0, units.argmax(axis=0), len(keys) - 1)
    alpha = (numpy.round(numpy.clip(cover.sum(axis=0) / 0.5, 0.0, 1.0) * 4) / 4)[..., None]
    return colours[winner] * alpha + rgb(BACKGROUND) * (1.0 - alpha)


def macro_label(name):
    way = re.match(r"g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\.", name)
    if way:
        return [f"bank {way.group(1)}", f"way {way.group(2)}"]
    return [re.match(r"u_([a-z]+)", name).group(1)]


def add_text(shapes, string, point, halign):
    shape = db.DText(string, db.DTrans(point))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def add_layer(view, layout, number, fill, frame, solid=True, width=1):
    style = lay.LayerPropertiesNode()
    style.source = f"{number}/0"
    style.fill_color = int(fill[1:], 16)
    style.frame_color = int(frame[1:], 16)
    style.dither_pattern = 0 if solid else 1
    style.width = width
    view.insert_layer(view.end_layers(), style)
    return layout.layer(number, 0)


def draw(path, die, components, unit, masters, size, run, marked=()):
    canvas = db.DBox(die.left - MARGIN, die.bottom - LEGEND_HEIGHT, die.right + MARGIN, die.top + MARGIN)
    scale = size / max(canvas.width(), canvas.height())

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    top = layout.create_cell("unit_picture")
    view.select_cell(top.cell_index(), index)

    # CELLS
    pixels = raster(die, components, unit, masters, scale)
    height, width = pixels.shape[:2]
    channels = [pixels[..., index].flatten().tolist() for index in range(3)]
    placement = db.DCplxTrans(1.0 / scale, 0, False, db.DVector(die.left, die.bottom))
    view.insert_image(lay.Image(width, height, placement, *channels))

    # MACROS
    # A text layer of width 0 leaves out the dot that marks each origin.
    outline = add_layer(view, layout, 1, BACKGROUND, FRAME)
    labels = add_layer(view, layout, 2, "#000000", "#000000", solid=False, width=0)
    for name, master, x, y, orient in components:
        if masters[master][2] != "BLOCK":
            continue
        box = cell_box(master, x, y, orient, masters)
        top.shapes(outline).insert(box)
        lines, pitch = macro_label(name), LINE_PITCH
        if box.width() < LABEL_WIDTH:
            lines, pitch = list(" ".join(lines)), LETTER_PITCH
        for row, line in enumerate(lines):
            offset = db.DVector(0, ((len(lines) - 1) / 2.0 - row) * pitch)
            add_text(top.shapes(labels), line, box.center() + offset, db.HAlign.HAlignCenter)

    # MARKED CELLS
    # Cells too small to see at this scale, such as those of an ECO, get a
    # black ring.
    if marked:
        ring = add_layer(view, layout, 4, BACKGROUND, "#000000", solid=False, width=2)
        for name, master, x, y, orient in components:
            if name in marked:
                box = cell_box(master, x, y, orient, masters).enlarged(MARK_RING, MARK_RING)
                top.shapes(ring).insert(box)

    # DIE
    die_layer = add_layer(view, layout, 3, FRAME, FRAME, solid=False)
    top.shapes(die_layer).insert(die)

    # LEGEND
    # The banks, the units along the edges, then the central ones and grey.
    styles = {key: (label, colour) for key, label, colour, _ in UNITS}
    styles[OTHER[0]] = OTHER[1:]
    columns = (["bank0", "bank1", "bank2", "bank3"], ["port", "queue", "xbar"], ["egress", "owner", OTHER[0]])
    pitch = (LEGEND_HEIGHT - 4.0) / max(len(keys) for keys in columns)
    number = 10
    for offset, keys in zip(LEGEND_COLUMNS, columns):
        for row, key in enumerate(keys):
            label, colour = styles[key]
            x = die.left + offset
            y = die.bottom - 2.0 - (row + 0.5) * pitch
            swatch = add_layer(view, layout, number, colour, FRAME)
            number += 1
            top.shapes(swatch).insert(db.DBox(x, y - SWATCH / 2, x + SWATCH, y + SWATCH / 2))
            add_text(top.shapes(labels), label, db.DPoint(x + SWATCH + 1.0, y), db.HAlign.HAlignLeft)
    note = f"run {run}" if run else ""
    if marked:
        note = f"{note}, ringed: the {len(marked)} cells that the ECO added".lstrip(", ")
    if note:
        add_text(top.shapes(labels), note, db.DPoint(die.right - 1.0, die.bottom - 2.0 - 3.5 * pitch),
                 db.HAlign.HAlignRight)

    view.max_hier()
    view.update_content()
    view.save_image_with_options(path, int(round(canvas.width() * scale)), int(round(canvas.height() * scale)),
                                 1, 1, 1, canvas, False)


def add_comment(path, comment):
    with open(path, "rb") as stream:
        data = stream.read()
    end = data.rindex(b"IEND") - 4
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as stream:
        stream.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--size", type=int, default=800, help="pixels on the long side")
    parser.add_argument("--run", default="", help="run name written under the legend")
    parser.add_argument("--start", help="DEF of the layout an ECO started from: its new cells are ringed")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    die = db.DBox(*die)
    unit = assign_units(components, nets, masters)
    marked = set()
    if args.start:
        start = {name for name, *_ in read_def(args.start)[1]}
        marked = {name for name, *_ in components if name not in start and not FILL.search(name)}
    draw(args.png, die, components, unit, masters, args.size, args.run, marked)
    comment = "Generated by flow/unit_picture.py" + (f" from run {args.run}" if args.run else "")
    add_comment(args.png, comment)


if __name__ == "__main__":
    main()
