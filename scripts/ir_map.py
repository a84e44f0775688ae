#!/usr/bin/env python3
"""Text map of the static drop that a sign-off run wrote, for the run records.

Reads ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off output folder,
bins the cell supply pins into a grid over the die and prints, for each bin,
the worst drop (VDD) or rise (VSS) in millivolts, north at the top. It judges
nothing: the drop limit is sign-off's own check.
"""
import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    if not path.is_file():
        fail(f"missing {path}")
    pins = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for row in reader:
            try:
                pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                fail(f"{path}: unparsed row {row}")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="sign-off output folder, holding ir/")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal VDD in volts (default 0.7)")
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--rows", type=int, default=8)
    args = parser.parse_args()

    for net, reference in (("VDD", args.supply), ("VSS", 0.0)):
        pins = read_pins(args.signoff_out / "ir" / f"{net}.voltage.csv")
        xs = [pin[0] for pin in pins]
        ys = [pin[1] for pin in pins]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        grid = [[0.0] * args.columns for _ in range(args.rows)]
        for x, y, volts in pins:
            column = min(int((x - x0) / (x1 - x0 + 1e-9) * args.columns), args.columns - 1)
            row = min(int((y - y0) / (y1 - y0 + 1e-9) * args.rows), args.rows - 1)
            drop = abs(reference - volts) * 1000.0
            grid[row][column] = max(grid[row][column], drop)
        worst = max(max(row) for row in grid)
        print(f"{net}: worst {'drop' if net == 'VDD' else 'rise'} {worst:.2f} mV over {len(pins)} pins, "
              f"{args.columns} x {args.rows} bins over x {x0:.1f}-{x1:.1f} um, y {y0:.1f}-{y1:.1f} um, north up")
        for row in reversed(grid):
            print("  " + " ".join(f"{value:5.2f}" for value in row))
        print()


if __name__ == "__main__":
    main()
