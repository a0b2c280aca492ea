#!/usr/bin/env python3
"""The spare groups that an ECO added, as a reStructuredText table, from its group report."""

import argparse
import csv
import sys


def fail(text):
    print(f"FAIL eco_spare_groups_table: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="eco_spare_groups.csv of the ECO stage")
    arguments = parser.parse_args()

    columns = {"group", "anchor", "cell", "master", "x_um", "y_um", "nearest_anchor", "distance_um"}
    try:
        with open(arguments.groups) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{arguments.groups}: {error}")
    if not rows or set(rows[0]) != columns:
        fail(f"{arguments.groups}: not a group report")

    groups = {}
    for row in rows:
        try:
            place = (float(row["x_um"]), float(row["y_um"]))
            distance = float(row["distance_um"])
        except ValueError:
            fail(f"{arguments.groups}: unparsed row {row}")
        group = groups.setdefault(row["group"], {"anchor": row["anchor"], "west": place, "far": 0.0, "gates": 0})
        group["west"] = min(group["west"], place)
        if not row["cell"].endswith("_tie"):
            group["gates"] += 1
            group["far"] = max(group["far"], distance)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print("     - West end (x, y um)")
    print("     - Anchor")
    print("     - Gates")
    print("     - Farthest gate from its nearest anchor (um)")
    for name in sorted(groups):
        group = groups[name]
        x, y = group["west"]
        print(f"   * - ``{name}``")
        print(f"     - {x:.3f}, {y:.3f}")
        print(f"     - {group['anchor']}")
        print(f"     - {group['gates']}")
        print(f"     - {group['far']:.1f}")


if __name__ == "__main__":
    main()
