#!/usr/bin/env python3
"""SRAM power of a sign-off power run against the per-macro budgets."""

import argparse
import math
import sys
from pathlib import Path

BUDGET_MW = {"fakeram_256x64": 3.0, "fakeregfile_64x64": 2.0}
COPIES = {"fakeram_256x64": 4, "fakeregfile_64x64": 4}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"SRAM-POWER FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="power/instances.tsv of a whole sign-off run")
    args = parser.parse_args()

    if not args.table.is_file():
        fail(f"missing {args.table}")
    lines = [(number, line) for number, line in enumerate(args.table.read_text().splitlines(), 1)
             if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != COLUMNS:
        fail(f"{args.table} does not start with the columns {' '.join(COLUMNS)}")

    macros = []
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"line {number} has a power that is not a number")
        if fields[1] not in BUDGET_MW:
            continue
        parts = (internal, switching, leakage, total)
        if not all(math.isfinite(value) and value >= 0 for value in parts):
            fail(f"line {number} has a negative or non-finite power")
        # The parts must add up to the total, or the columns are not what we think they are
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-4, abs_tol=1e-12):
            fail(f"line {number}: internal, switching and leakage do not add up to the total")
        macros.append((fields[0], fields[1], internal, switching, leakage))

    for cell, copies in COPIES.items():
        found = sum(1 for macro in macros if macro[1] == cell)
        if found != copies:
            fail(f"{found} instances of {cell} in {args.table}, {copies} expected")

    # The SRAM views are typical only, so every figure is an estimate
    over = 0
    for name, cell, internal, switching, leakage in sorted(macros):
        milliwatts = 1e3 * (internal + switching + leakage)
        budget = BUDGET_MW[cell]
        verdict = "PASS" if milliwatts <= budget else "FAIL"
        over += verdict == "FAIL"
        print(f"{verdict} {name} ({cell}): estimate {milliwatts:.3f} mW "
              f"(internal {1e3 * internal:.3f}, switching {1e3 * switching:.3f}, leakage {1e3 * leakage:.3f}), "
              f"budget {budget:g} mW")

    if over:
        fail(f"{over} of {len(macros)} SRAMs over budget")
    print(f"SRAM-POWER PASS: {len(macros)} SRAMs within budget, from typical views")


if __name__ == "__main__":
    main()
