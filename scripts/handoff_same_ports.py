#!/usr/bin/env python3
"""Ports of one cell in two hand-offs: pins of the abstract, pin order, port budgets, port delays and
the clock arrival that they count from."""
import argparse
import os
import re
import sys


def lef_pins(path, name):
    """Each pin of the macro with its body, blanks squeezed."""
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL {path}: no macro {name}")
    pins = {}
    for pin, lines in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        pins[pin] = " ".join(lines.split())
    if not pins:
        sys.exit(f"FAIL {path}: no pins")
    return pins


def table(path):
    """Lines of a generated table without its comment lines."""
    rows = [line.rstrip() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        sys.exit(f"FAIL {path}: no rows")
    return rows


def port_delays(path):
    """Every input and output delay of a written SDC as a set of lines, without its reference register."""
    text = open(path).read().replace("\\\n", " ")
    lines = set()
    for line in text.splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            lines.add(" ".join(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", line).split()))
    if not lines:
        sys.exit(f"FAIL {path}: no port delays")
    return lines


def arrivals(path):
    """Mean clock arrival at the reference registers, by clock."""
    found = {}
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "clock":
            continue
        try:
            found.setdefault(words[0], []).append(float(words[3]))
        except (IndexError, ValueError):
            sys.exit(f"FAIL {path}: cannot read: {line.strip()}")
    if not found:
        sys.exit(f"FAIL {path}: no reference registers")
    return found


def first_difference(old, new):
    for index, (old_row, new_row) in enumerate(zip(old, new)):
        if old_row != new_row:
            return f"row {index}: '{' '.join(old_row.split())}' against '{' '.join(new_row.split())}'"
    return f"{len(old)} rows against {len(new)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="hand-off folder of the later release")
    parser.add_argument("--name", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="ps that a reference arrival may move, the resolution of the budgets")
    options = parser.parse_args()
    name = options.name
    failures = []

    for folder in (options.old, options.new):
        for file in [f"{name}.lef", f"{name}_pin_order.txt", f"{name}_budgets.txt"] + \
                [f"{name}_{mode}.sdc" for mode in options.modes] + \
                [f"{name}_{mode}_references.txt" for mode in options.modes]:
            if not os.path.isfile(os.path.join(folder, file)):
                sys.exit(f"FAIL {folder}: {file} is missing")

    # pins of the abstract: names, direction, use and every shape
    old_pins = lef_pins(os.path.join(options.old, f"{name}.lef"), name)
    new_pins = lef_pins(os.path.join(options.new, f"{name}.lef"), name)
    for pin in sorted(old_pins.keys() - new_pins.keys()):
        failures.append(f"pin {pin} is gone from {name}.lef")
    for pin in sorted(new_pins.keys() - old_pins.keys()):
        failures.append(f"pin {pin} is new in {name}.lef")
    changed = sorted(pin for pin in old_pins.keys() & new_pins.keys() if old_pins[pin] != new_pins[pin])
    if changed:
        failures.append(f"{len(changed)} pins of {name}.lef differ in direction, use or shape, first {changed[0]}")

    for file in (f"{name}_pin_order.txt", f"{name}_budgets.txt"):
        old = table(os.path.join(options.old, file))
        new = table(os.path.join(options.new, file))
        if old != new:
            failures.append(f"{file} differs at {first_difference(old, new)}")

    # Each layout picks its own reference register, the one nearest the mean clock arrival at the
    # registers, so its name may change. Its arrival is what the budgets count from.
    delays = 0
    moved = []
    for mode in options.modes:
        file = f"{name}_{mode}.sdc"
        old = port_delays(os.path.join(options.old, file))
        new = port_delays(os.path.join(options.new, file))
        delays += len(old)
        if old != new:
            example = sorted(new - old or old - new)[0]
            failures.append(f"{file}: {len(old - new)} port delays gone and {len(new - old)} new, "
                            f"first {example[:160]}")
        old = arrivals(os.path.join(options.old, f"{name}_{mode}_references.txt"))
        new = arrivals(os.path.join(options.new, f"{name}_{mode}_references.txt"))
        if sorted(old) != sorted(new):
            failures.append(f"{name}_{mode}_references.txt: clocks {sorted(new)}, against {sorted(old)}")
            continue
        for clock in sorted(old):
            if len(old[clock]) != len(new[clock]):
                failures.append(f"{name}_{mode}_references.txt: {len(new[clock])} references of {clock}, "
                                f"against {len(old[clock])}")
                continue
            for before, after in zip(sorted(old[clock]), sorted(new[clock])):
                moved.append(f"{mode} {clock} {after - before:+.1f}")
                if abs(after - before) > options.tolerance:
                    failures.append(f"{name}_{mode}_references.txt: the {clock} reference arrives at "
                                    f"{after:.1f} ps, against {before:.1f} ps")

    print(f"check {name} ports against {options.old}: {len(old_pins)} pins of the abstract, "
          f"{len(table(os.path.join(options.old, f'{name}_pin_order.txt'))) - 1} in order, "
          f"{len(table(os.path.join(options.old, f'{name}_budgets.txt'))) - 1} budget groups, "
          f"{delays} port delays in {len(options.modes)} modes, reference arrivals moved by ps: "
          + ", ".join(moved))
    for failure in failures:
        print(f"FAIL {options.new}: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
