#!/usr/bin/env python3
"""Cells by threshold flavour in each level's netlist and in the flat assembly."""

import argparse
import os
import re
import sys

from netlist import ParseError, read_verilog

FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACROS = re.compile(r"fakeram_\w+$")


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def count(module, blocks):
    """Cells of each flavour in one module, and the hardened blocks it places."""
    cells = dict.fromkeys(FLAVOURS, 0)
    placed = {}
    for master, name, pins in module.instances:
        if PHYSICAL.match(master) or MACROS.match(master):
            continue
        if master in blocks:
            placed[master] = placed.get(master, 0) + 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            fail(f"{module.name}: {name} is a {master}, neither a kit cell nor a known block")
        cells[match.group(1)] += 1
    return cells, placed


def report(name, cells, limit):
    total = sum(cells.values())
    if not total:
        print(f"{name}: no cells: FAIL")
        return False
    share = 100.0 * cells["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{name}: {total} cells, RVT {cells['R']}, LVT {cells['L']}, SLVT {cells['SL']}, "
          f"SLVT share {share:.2f}% (limit {limit:g}%): {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="MODULE=NETLIST, hardened blocks first")
    parser.add_argument("--limit", type=float, default=32.0)
    arguments = parser.parse_args()

    levels = []
    for item in arguments.level:
        if "=" not in item:
            fail(f"level '{item}' is not MODULE=NETLIST")
        name, path = item.split("=", 1)
        if not os.path.isfile(path):
            fail(f"{name}: missing netlist {path}")
        levels.append((name, path))

    counts = {}
    passed = True
    for name, path in levels:
        try:
            modules = read_verilog([path])
        except ParseError as error:
            fail(f"{path}: {error}")
        if name not in modules:
            fail(f"{path} has no module {name}")
        cells, placed = count(modules[name], set(counts))
        counts[name] = (cells, placed)
        passed &= report(name, cells, arguments.limit)

    # The flat assembly is the last level with every block it places.
    if len(levels) > 1:
        top = levels[-1][0]
        cells, placed = counts[top]
        flat = dict(cells)
        for block, number in placed.items():
            for flavour in FLAVOURS:
                flat[flavour] += number * counts[block][0][flavour]
        names = " + ".join(f"{n} x {b}" for b, n in placed.items())
        passed &= report(f"flat assembly ({top} + {names or 'no blocks'})", flat, arguments.limit)
        missing = [name for name, _ in levels[:-1] if name not in placed]
        if missing:
            print(f"FAIL slvt_share: {top} places no {', '.join(missing)}")
            passed = False

    print("slvt_share: PASS" if passed else "slvt_share: FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
