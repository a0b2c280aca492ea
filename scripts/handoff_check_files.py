#!/usr/bin/env python3
"""Hand-off files of one level: each there and not empty, the corners' clock-to-output in order,
and the pin order against the abstract."""
import argparse
import os
import re
import statistics
import sys


def clock_to_output(path):
    """Median of the least clock-to-output delay over the rising-edge arcs of a timing view."""
    text = open(path).read()
    delays = []
    pattern = r"timing_type\s*:\s*rising_edge\s*;(.*?)cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\""
    for arc in re.finditer(pattern, text, re.S):
        if "timing_type" in arc.group(1):
            continue
        delays.append(min(float(value) for value in arc.group(2).split(",")))
    return statistics.median(delays) if delays else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further files of the level")
    options = parser.parse_args()
    name = options.name

    expected = [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}_pin_order.txt"]
    expected += [f"{name}_{corner}.lib" for corner in options.corners]
    expected += [f"{name}_{mode}.sdc" for mode in options.modes]
    expected += options.extra
    present = os.listdir(options.dir) if os.path.isdir(options.dir) else []
    spefs = sorted(file for file in present if re.fullmatch(rf"{re.escape(name)}_rc\d+\.spef", file))
    failures = []
    if not spefs:
        failures.append(f"no {name}_rc*.spef")
    for file in expected + spefs:
        path = os.path.join(options.dir, file)
        if not os.path.isfile(path):
            failures.append(f"{file} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{file} is empty")
    if failures:
        for failure in failures:
            print(f"FAIL {options.dir}: {failure}")
        sys.exit(1)

    # Each corner's view written in a session of its own is faster than the one before it.
    medians = []
    for corner in options.corners:
        median = clock_to_output(os.path.join(options.dir, f"{name}_{corner}.lib"))
        if median is None:
            failures.append(f"{name}_{corner}.lib has no clock-to-output arc")
        medians.append(median)
    if None not in medians:
        for index in range(1, len(medians)):
            slow, fast = options.corners[index - 1], options.corners[index]
            if not medians[index] < medians[index - 1]:
                failures.append(f"clock to output at {fast} ({medians[index]:.1f} ps) is not below "
                                f"{slow} ({medians[index - 1]:.1f} ps)")

    lef = open(os.path.join(options.dir, f"{name}.lef")).read()
    signals = set()
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            signals.add(pin)
    ordered = set()
    for line in open(os.path.join(options.dir, f"{name}_pin_order.txt")):
        words = line.split()
        if words and not line.startswith("#") and words[0] not in ("index", "edge"):
            ordered.add(words[1] if words[0].isdigit() else words[2])
    if ordered != signals:
        failures.append(f"pin order has {len(ordered)} pins, the abstract {len(signals)} signal pins, "
                        f"{len(ordered ^ signals)} differ")

    print(f"check {name} files: {len(expected) + len(spefs)} files, clock to output "
          + ", ".join(f"{corner} {median:.1f} ps" for corner, median in zip(options.corners, medians)
                      if median is not None)
          + f", {len(ordered)} pins in order")
    for failure in failures:
        print(f"FAIL {options.dir}: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
