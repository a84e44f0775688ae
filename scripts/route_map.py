#!/usr/bin/env python3
"""Map of routed signal wiring from a final DEF, for the run records.

Each bin gives the routed wire length of the signal nets on a layer as a
percentage of the length of that layer's tracks in the bin (from the DEF's
TRACKS). Supply wiring (SPECIALNETS), patches and vias are left out, and the
tracks that the supply rails and blockages take are counted as free, so the
figures are a use of tracks, not the global router's congestion.
"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Preferred direction: TRACKS Y carry horizontal wires, TRACKS X vertical ones
AXIS = {"M2": "Y", "M3": "X", "M4": "Y", "M5": "X", "M6": "Y", "M7": "X"}


def fail(message):
    print(f"route_map: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--layers", default="M2,M3,M4,M5",
                        help="layers to map, with commas; the table of every layer is always printed")
    args = parser.parse_args()

    units = None
    die = None
    steps = {}
    length = defaultdict(float)
    total = defaultdict(float)
    in_nets = False
    statement = []
    bins = defaultdict(float)
    with open(args.def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS"):
                fields = line.split()
                # A layer can have several patterns of tracks (M2 has seven of
                # step 270 nm): their densities add up
                if fields[8] in AXIS and fields[1] == AXIS[fields[8]]:
                    steps[fields[8]] = steps.get(fields[8], 0.0) + 1.0 / int(fields[6])
            elif line.startswith("NETS "):
                in_nets = True
                if units is None or die is None:
                    fail("NETS before UNITS or DIEAREA")
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    add_statement(" ".join(statement), die, args, bins, total)
                    statement = []
    if units is None or die is None or not steps:
        fail(f"{args.def_file} has no UNITS, DIEAREA or TRACKS")
    if not total:
        fail(f"{args.def_file} has no routed signal wire")

    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows
    print(f"{args.def_file}: signal wire length over track length, {args.columns} x {args.rows} bins of "
          f"{width / units:.1f} x {height / units:.1f} um, north up")
    print(f"{'layer':6} {'wire um':>10} {'use %':>7} {'worst bin %':>12}")
    capacity = {}
    for layer in LAYERS:
        if layer not in steps:
            fail(f"no TRACKS for {layer}")
        # Track length in one bin: tracks across the bin times the bin's extent along them
        capacity[layer] = height * steps[layer] * width
        die_capacity = capacity[layer] * args.columns * args.rows
        worst = max((bins[(layer, column, row)] for column in range(args.columns) for row in range(args.rows)),
                    default=0.0)
        print(f"{layer:6} {total[layer] / units:10.0f} {100 * total[layer] / die_capacity:7.1f} "
              f"{100 * worst / capacity[layer]:12.1f}")
    for layer in args.layers.split(","):
        if layer not in capacity:
            fail(f"unknown layer {layer}")
        print(f"\n{layer}")
        for row in reversed(range(args.rows)):
            print(" ".join(f"{100 * bins[(layer, column, row)] / capacity[layer]:5.1f}"
                           for column in range(args.columns)))


def add_statement(text, die, args, bins, total):
    """Adds the wire segments of one net's statement to the bins."""
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows
    for clause in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        tokens = clause.split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in LAYERS:
            continue
        if "RECT" in tokens[:3] or "VIRTUAL" in tokens:
            continue
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", clause):
            x, y = match.groups()
            if not points:
                if x == "*" or y == "*":
                    raise ValueError(f"first point with '*': {clause[:80]}")
                points.append((int(x), int(y)))
                continue
            last_x, last_y = points[-1]
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise ValueError(f"diagonal segment on {layer}: {clause[:80]}")
            add_segment(bins, total, layer, x0, y0, x1, y1, die, width, height, args)


def add_segment(bins, total, layer, x0, y0, x1, y1, die, width, height, args):
    """Splits a straight segment over the bins that it crosses."""
    total[layer] += abs(x1 - x0) + abs(y1 - y0)
    horizontal = y0 == y1
    low, high = sorted((x0, x1) if horizontal else (y0, y1))
    origin = die[0] if horizontal else die[1]
    size = width if horizontal else height
    count = args.columns if horizontal else args.rows
    fixed = y0 if horizontal else x0
    fixed_index = min(int((fixed - (die[1] if horizontal else die[0])) / (height if horizontal else width)),
                      (args.rows if horizontal else args.columns) - 1)
    position = low
    while position < high:
        index = min(int((position - origin) / size), count - 1)
        end = min(high, origin + (index + 1) * size)
        if end <= position:
            end = high
        key = (layer, index, fixed_index) if horizontal else (layer, fixed_index, index)
        bins[key] += end - position
        position = end


if __name__ == "__main__":
    main()
