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
    parser.add_argument("--used", help="map of the spares that a release's ECO used (spare,function,...)")
    parser.add_argument("--release", default="", help="the release that the --used map belongs to")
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

    used = {}
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                used_rows = list(csv.DictReader(handle))
        except OSError as error:
            fail(f"{arguments.used}: {error}")
        if not used_rows or not {"spare", "function"} <= set(used_rows[0]):
            fail(f"{arguments.used}: not a map of used spares")
        names = {row["name"] for row in rows}
        for row in used_rows:
            match = re.fullmatch(r"(spare_g\d+)_(\w+)", row["spare"])
            if not match or row["spare"] not in names:
                fail(f"{arguments.used}: {row['spare']} is no spare of the table")
            used.setdefault(match.group(1), []).append(match.group(2))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print(f"     - West end in ``{arguments.level}`` (x, y um)")
    if arguments.used:
        print(f"     - Used by release {arguments.release}")
    for name in sorted(groups):
        x, y = groups[name]["west"]
        print(f"   * - ``{name}``")
        print(f"     - {x:.3f}, {y:.3f}")
        if arguments.used:
            cells = sorted(used.get(name, []))
            print(f"     - {', '.join(cells) if cells else 'none'}")


if __name__ == "__main__":
    main()
