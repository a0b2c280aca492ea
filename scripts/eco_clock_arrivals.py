#!/usr/bin/env python3
"""Clock arrivals of an ECO layout against release 1.2's, register by register."""

import argparse
import math
import re
import sys


def fail(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


def read_table(path):
    """Arrivals by register, and the sources line, from the output of eco_clock_arrivals.tcl."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    arrivals = {}
    sources = None
    total = None
    for line in lines:
        if line.startswith("FAIL"):
            fail(f"{path}: the table's session failed: {line}")
        if line.startswith("Sources: "):
            sources = line[len("Sources: "):]
        elif line.startswith("ARRIVAL"):
            match = re.fullmatch(r"ARRIVAL (\S+) (flop|latch) (-?\d+\.\d+)", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            name = match.group(1)
            if name in arrivals:
                fail(f"{path}: {name} twice")
            arrivals[name] = float(match.group(3))
        elif line.startswith("arrivals: "):
            match = re.fullmatch(r"arrivals: (\d+) registers on clk \(\d+ flops, \d+ latches\)", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            total = int(match.group(1))
    if total is None:
        fail(f"{path}: the table did not run to its end")
    if total != len(arrivals) or not arrivals:
        fail(f"{path}: {len(arrivals)} arrivals where the table counts {total}")
    if sources is None:
        fail(f"{path}: no sources line")
    return arrivals, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="arrival table of the release 1.2 top")
    parser.add_argument("--layout", required=True, help="arrival table of the ECO's top")
    parser.add_argument("--bound", type=float, default=10.0, help="ps that a 1.2 register may move")
    parser.add_argument("--report", help="file for the report as well as the standard output")
    arguments = parser.parse_args()

    before, before_sources = read_table(arguments.reference)
    after, after_sources = read_table(arguments.layout)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    shifts = {name: after[name] - before[name] for name in before if name in after}
    if not shifts:
        fail("no register of release 1.2 in the layout")

    lines = [
        "Clock arrival of clk at SS, flat, the layout against release 1.2 (ps, mean of early and late)",
        f"Release 1.2: {before_sources}, {arguments.reference}",
        f"Layout: {after_sources}, {arguments.layout}",
        "",
        f"Registers of 1.2: {len(before)}, in the layout: {len(shifts)}, missing: {len(missing)}",
        f"Registers of the layout alone: {len(added)}",
    ]

    values = list(shifts.values())
    worst_name = max(shifts, key=lambda name: (abs(shifts[name]), name))
    latest_name = max(shifts, key=lambda name: shifts[name])
    earliest_name = min(shifts, key=lambda name: shifts[name])
    mean = sum(values) / len(values)
    mean_size = sum(abs(value) for value in values) / len(values)
    lines += [
        f"Shift: mean {mean:+.2f}, mean size {mean_size:.2f}, largest size {abs(shifts[worst_name]):.2f} "
        f"at {worst_name}",
        f"Shift: latest {shifts[latest_name]:+.2f} at {latest_name}, "
        f"earliest {shifts[earliest_name]:+.2f} at {earliest_name}",
        f"Latest arrival: {max(before.values()):.2f} in 1.2, {max(after[name] for name in shifts):.2f} "
        f"in the layout, over the registers of 1.2",
        "",
    ]

    # Bins of 1 ps are centred on whole picoseconds, so the 0 bin holds every shift under 0.5 ps
    # either way.
    bins = {}
    for value in values:
        index = math.floor(value + 0.5)
        bins[index] = bins.get(index, 0) + 1
    lines.append("Shift by 1 ps bin")
    lines.append(f"{'shift (ps)':>16} {'registers':>10}")
    for index in range(min(bins), max(bins) + 1):
        lines.append(f"{index - 0.5:+7.1f} to {index + 0.5:+5.1f} {bins.get(index, 0):10d}")
    lines.append("")

    lines.append("Largest shifts")
    lines.append(f"{'shift':>8} {'1.2':>8} {'layout':>8}  register")
    for name in sorted(shifts, key=lambda name: (-abs(shifts[name]), name))[:10]:
        lines.append(f"{shifts[name]:+8.2f} {before[name]:8.2f} {after[name]:8.2f}  {name}")
    lines.append("")

    lines.append("Registers of the layout alone (not held to a bound)")
    lines += [f"  {after[name]:8.2f}  {name}" for name in added] or ["  none"]
    lines.append("")

    failed = 0
    if missing:
        failed += 1
        lines.append(f"FAIL clock arrivals: {len(missing)} registers of 1.2 not in the layout: "
                     f"{', '.join(missing[:5])}")
    over = sorted((name for name in shifts if abs(shifts[name]) > arguments.bound),
                  key=lambda name: -abs(shifts[name]))
    if over:
        failed += 1
        lines.append(f"FAIL clock arrivals: {len(over)} registers of 1.2 moved more than "
                     f"{arguments.bound:g} ps, worst {shifts[over[0]]:+.2f} ps at {over[0]}")
    if not failed:
        lines.append(f"PASS clock arrivals: every one of {len(shifts)} registers of 1.2 within "
                     f"{arguments.bound:g} ps, largest {shifts[worst_name]:+.2f} ps at {worst_name}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
