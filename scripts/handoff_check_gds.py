#!/usr/bin/env python3
"""Load-back of a hand-off GDS in KLayout against the level's abstract."""
import argparse
import re
import sys

import klayout.db as db


def lef_macro(path, name):
    """Size and pin names of one macro of a LEF."""
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL {path}: no macro {name}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        sys.exit(f"FAIL {path}: macro {name} has no size")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    options = parser.parse_args()

    (width, height), pins = lef_macro(options.lef, options.name)
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL {options.gds}: does not load: {error}")

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.name]:
        sys.exit(f"FAIL {options.gds}: top cells {tops}, expected {options.name} alone")
    top = layout.top_cell()

    box = top.dbbox()
    if box.empty() or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
            or abs(box.height() - height) > 1e-3:
        failures.append(f"outline {box} is not the abstract's 0 0 {width} {height}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not re.search(options.allow_empty, cell.name))
    if empty:
        failures.append(f"{len(empty)} cells without layout: {' '.join(empty[:10])}")

    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(pins - labels)
    if missing:
        failures.append(f"{len(missing)} pins of the abstract have no label, first {missing[0]}")

    print(f"check {options.name} gds: {layout.cells()} cells, outline {box.width():.3f} by {box.height():.3f} um, "
          f"{len(pins & labels)} of {len(pins)} pins labelled")
    for failure in failures:
        print(f"FAIL {options.gds}: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
