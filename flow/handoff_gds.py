#!/usr/bin/env python3

import argparse
import csv
import re
import sys

import klayout.db as db

# ASAP7 GDS layers of the pin layers; labels are datatype 2
LAYERS = {"M4": 40, "M6": 60, "M9": 90}
LABEL = 2


def main():
    parser = argparse.ArgumentParser(description="Top cell, outline and pin labels of a hand-off GDS against its abstract.")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("design")
    args = parser.parse_args()

    failures = []
    with open(args.lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not size:
        sys.exit(f"FAIL GDS: {args.lef} has no SIZE")
    width, height = (float(value) for value in size.groups())

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        sys.exit(f"FAIL GDS: top cells {tops}, expected {args.design}")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
            or abs(box.top - height) > 0.001:
        failures.append(f"outline {box}, abstract 0 0 {width} {height}")

    # LABELS
    labels = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            failures.append(f"no labels on {name}")
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((name, text.x * layout.dbu, text.y * layout.dbu))

    with open(args.pins) as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        found = labels.get(row["pin"], [])
        if not any(layer == row["layer"] and abs(x - float(row["x_um"])) < 0.002 and abs(y - float(row["y_um"])) < 0.002
                   for layer, x, y in found):
            failures.append(f"{row['pin']}: label {found or 'missing'}, pin order {row['layer']} {row['x_um']} {row['y_um']}")
    for supply in ("VDD", "VSS"):
        if not any(layer == "M9" for layer, x, y in labels.get(supply, [])):
            failures.append(f"no {supply} label on M9")

    for failure in failures[:10]:
        print(f"FAIL GDS: {failure}")
    if failures:
        sys.exit(f"FAIL GDS: {len(failures)} faults")
    print(f"PASS GDS: top cell {args.design}, outline {width} x {height} um, {len(rows)} signal labels "
          f"where the pin order puts them, VDD and VSS on M9")


if __name__ == "__main__":
    main()
