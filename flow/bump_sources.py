#!/usr/bin/env python3

import argparse
import re
import sys

# BUMP ARRAY
PITCH = 45.0                    # um between bumps of one rail
PAD = 16.0                      # um, landing pad edge
ALONG_PAD = (-6.0, 0.0, 6.0)    # um, feed points along a strap under a pad
LAYER = "M9"
HEADER = ("# Bump feed points, generated: python3 flow/bump_sources.py "
          "build/floorplan/mackenzie_bir.def --toml signoff/mackenzie_bir.toml")
NETS = ("VDD", "VSS")

STRIPE = re.compile(r"\b" + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    units = 1000.0
    die = None
    straps = {net: [] for net in NETS}
    net = None
    special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                found = STRIPE.search(line)
                if found and net in straps:
                    width, x1, y1, x2, y2 = (int(value) for value in found.groups())
                    if x1 == x2:
                        straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"{path}: no upright {LAYER} straps on {net}")
    return die, straps


def bumps(die, offset):
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2 + offset[0]
    centre_y = (y0 + y1) / 2 + offset[1]
    reach_x = int((x1 - x0) / PITCH) + 2
    reach_y = int((y1 - y0) / PITCH) + 2
    for i in range(-reach_x, reach_x + 1):
        for j in range(-reach_y, reach_y + 1):
            x = centre_x + i * PITCH
            y = centre_y + j * PITCH
            if x0 <= x <= x1 and y0 <= y <= y1:
                yield x, y


def feed_points(die, straps, net, offset):
    points = []
    count = 0
    for bump_x, bump_y in bumps(die, offset):
        under = []
        for x, low, high, width in straps[net]:
            if abs(x - bump_x) > (PAD + width) / 2:
                continue
            for step in ALONG_PAD:
                y = bump_y + step
                if low <= y <= high:
                    under.append((round(x, 3), round(y, 3)))
        if under:
            count += 1
            points.extend(sorted(set(under)))
    return count, points


def toml_lines(die, straps, shift):
    lines = [HEADER]
    summary = []

    # The VSS lattice sits half a pitch from the VDD one in both axes, and
    # the block's centre midway between a bump of each, so that neither
    # rail gets the better share of the block.
    quarter = PITCH / 4
    offsets = ((shift[0] - quarter, shift[1] - quarter), (shift[0] + quarter, shift[1] + quarter))
    for net, offset in zip(NETS, offsets):
        count, points = feed_points(die, straps, net, offset)
        if not points:
            sys.exit(f"no bump of {net} lies over the block")
        summary.append(f"{net}: {count} bumps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            row = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 3])
            lines.append(f"    {row},")
        lines.append("]")
    return lines, summary


def update(path, lines):
    with open(path) as handle:
        text = handle.read().splitlines()

    kept = []
    skipping = False
    for line in text:
        if line.lower().startswith("# bump feed points"):
            continue
        if line.startswith(tuple(f"sources.{net} = [" for net in NETS)):
            skipping = True
        if not skipping:
            kept.append(line)
        elif line == "]":
            skipping = False
    try:
        at = kept.index("[power]") + 1
    except ValueError:
        sys.exit(f"{path}: no [power] section")
    while at < len(kept) and kept[at].strip() and not kept[at].startswith("["):
        at += 1
    kept[at:at] = lines
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Supply feed points under the bump array, as [power] sources.")
    parser.add_argument("def_file")
    parser.add_argument("--toml", help="replace the sources lines of this configuration's [power] section")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="move the bump array against the block, in um")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    lines, summary = toml_lines(die, straps, args.shift)
    for text in summary:
        print(text, file=sys.stderr)
    if args.toml:
        update(args.toml, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
