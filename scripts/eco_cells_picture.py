#!/usr/bin/env python3
"""A picture of the cells that an ECO added and the spare flops that it took, over the top's outline.

Change cells red, tap buffers orange, repair cells blue, added spare gates green and the spare
flops taken purple, each a square at its place; the anchors named by --mark get a cross.
"""

import argparse
import csv
import sys

from eco_spare_picture import lef_sizes, read_def, write_png

KINDS = {
    "change": (200, 30, 30),
    "tap": (230, 130, 0),
    "repair": (30, 80, 220),
    "spare": (20, 150, 40),
    "flop": (140, 40, 170),
}


def fail(text):
    print(f"FAIL eco_cells_picture: {text}")
    sys.exit(1)


def kind(name):
    if name.startswith("spare_g"):
        return "spare"
    if name.startswith("eco_tap_"):
        return "tap"
    if name.startswith("eco_"):
        return "change"
    return "repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the macros and partitions")
    parser.add_argument("--cells", required=True, help="eco_new_cells.txt of the ECO stage (name master)")
    parser.add_argument("--map", required=True, help="eco_spares.csv of the ECO stage (the spare flops taken)")
    parser.add_argument("--mark", action="append", default=[], help="an instance to mark with a cross")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.cells) as stream:
            cells = {line.split()[0].replace("\\", ""): None for line in stream if line.strip()}
        with open(arguments.map) as stream:
            flops = [row["spare"] for row in csv.DictReader(stream)]
    except (OSError, KeyError, IndexError) as error:
        fail(f"unreadable cell list or map: {error}")
    if not cells or not flops:
        fail("an empty cell list or map")
    names = list(cells) + flops
    die, blocks, places = read_def(arguments.def_file, names + arguments.mark)
    sizes = lef_sizes(arguments.lef)

    s = arguments.scale
    width = int((die[2] - die[0]) * s) + 1
    height = int((die[3] - die[1]) * s) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def dot(x, y, rgb):
        px = int((x - die[0]) * s)
        py = height - 1 - int((y - die[1]) * s)
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)

    def box(x0, y0, x1, y1, rgb):
        steps = int(max(x1 - x0, y1 - y0) * s) + 1
        for i in range(steps + 1):
            t = i / steps
            for x, y in ((x0 + (x1 - x0) * t, y0), (x0 + (x1 - x0) * t, y1),
                         (x0, y0 + (y1 - y0) * t), (x1, y0 + (y1 - y0) * t)):
                dot(x, y, rgb)

    def square(x, y, half, rgb):
        for dx in range(-half, half + 1):
            for dy in range(-half, half + 1):
                dot(x + dx / s, y + dy / s, rgb)

    box(die[0], die[1], die[2] - 1 / s, die[3] - 1 / s, (0, 0, 0))
    for master, x, y in blocks:
        if master not in sizes:
            fail(f"no LEF size of {master}")
        w, h = sizes[master]
        box(x, y, x + w, y + h, (110, 160, 200) if master.startswith("fakeram") else (0, 0, 0))
    counts = {}
    for name in cells:
        counts[kind(name)] = counts.get(kind(name), 0) + 1
        square(*places[name], 1, KINDS[kind(name)])
    for name in flops:
        square(*places[name], 2, KINDS["flop"])
    for x, y in (places[mark] for mark in arguments.mark):
        for d in range(-6, 7):
            dot(x + d / s, y + d / s, (0, 0, 0))
            dot(x + d / s, y - d / s, (0, 0, 0))
    write_png(arguments.out, width, height, pixels)
    summary = ", ".join(f"{counts[key]} {key}" for key in sorted(counts))
    print(f"eco_cells_picture: {summary}, {len(flops)} spare flops, {width} x {height} pixels in {arguments.out}")


if __name__ == "__main__":
    main()
