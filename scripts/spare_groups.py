#!/usr/bin/env python3
"""Spare groups of a level as a reStructuredText table, from the spare check's table."""

import argparse
import csv
import re
import sys


def fail(text):
    print(f"FAIL spare_groups: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="spares.csv of make check-spares-LEVEL")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    groups = {}
    try:
        with open(arguments.table) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{arguments.table}: {error}")
    if not rows or set(rows[0]) != {"name", "kind", "master", "x_um", "y_um"}:
        fail(f"{arguments.table}: not a spare table")
    for row in rows:
        match = re.fullmatch(r"(spare_g\d+)_\w+", row["name"])
        if not match:
            fail(f"{arguments.table}: unparsed name {row['name']}")
        place = (float(row["x_um"]), float(row["y_um"]))
        group = groups.setdefault(match.group(1), {"cells": 0, "west": place})
        group["cells"] += 1
        group["west"] = min(group["west"], place)
    for name, group in groups.items():
        if group["cells"] != 11:
            fail(f"{name} has {group['cells']} cells, 11 expected")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print(f"     - West end in ``{arguments.level}`` (x, y um)")
    for name in sorted(groups):
        x, y = groups[name]["west"]
        print(f"   * - ``{name}``")
        print(f"     - {x:.3f}, {y:.3f}")


if __name__ == "__main__":
    main()
