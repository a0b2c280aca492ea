#!/usr/bin/env python3
"""Release 1.3's own goals on the ECO: spares used against the half of each kind, and the
decision outputs' slack against release 1.2's."""

import argparse
import csv
import re
import sys


def fail(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def decision_slacks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    slacks = {}
    for line in lines:
        if line.startswith("SLACK "):
            match = re.fullmatch(r"SLACK (\S+) (-?[0-9.]+) ps from \S+", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        fail(f"{path}: no decision output")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="eco_spares.csv of the ECO stage")
    parser.add_argument("--spare-table", required=True, help="spares.csv of the spare check on the 1.2 top")
    parser.add_argument("--decisions", required=True, help="decision_slack.txt of the ECO's top")
    parser.add_argument("--reference", required=True, help="decision_slack.txt of the 1.2 top")
    parser.add_argument("--margin", type=float, default=20.0, help="ps a decision output may lose")
    arguments = parser.parse_args()

    try:
        with open(arguments.spare_table) as handle:
            spares = list(csv.DictReader(handle))
        with open(arguments.map) as handle:
            used = list(csv.DictReader(handle))
    except OSError as error:
        fail(str(error))
    if not spares or "kind" not in spares[0] or not used or "kind" not in used[0]:
        fail("a spare table or map without a kind column")

    failed = 0
    for label, selected in (("gates", lambda kind: kind not in ("flop", "tie")),
                            ("flops", lambda kind: kind == "flop")):
        total = sum(1 for row in spares if selected(row["kind"]))
        count = sum(1 for row in used if selected(row["kind"]))
        if not total:
            fail(f"no spare {label} in {arguments.spare_table}")
        status = "PASS" if count <= total // 2 else "FAIL"
        failed += status == "FAIL"
        print(f"{status} spare {label}: {count} used of {total}, at most {total // 2}")

    ours = decision_slacks(arguments.decisions)
    theirs = decision_slacks(arguments.reference)
    if set(ours) != set(theirs):
        fail("the two reports name different decision outputs")
    for port in sorted(ours):
        loss = theirs[port] - ours[port]
        status = "PASS" if loss <= arguments.margin else "FAIL"
        failed += status == "FAIL"
        print(f"{status} decision {port}: {ours[port]:.1f} ps against {theirs[port]:.1f} ps in 1.2 "
              f"({-loss:+.1f}, at most {arguments.margin:.0f} ps lost)")

    print(f"eco goals: {failed} failed" if failed else "eco goals: all passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
