#!/usr/bin/env python3
"""A picture of the top's spare cells that an ECO used, over the top's outline, as a PNG.

Each spare is a square at its place: grey if unused, coloured by the function that uses it
otherwise. The partitions' and banks' outlines and the registers that the change reads most
(named by --mark, as instance names of the DEF) are drawn too. Colours, in --legend's order:
decode and read-back red, neighbor command counts blue, skip request green, the scheduler's
clears (fill pass, skip taken, pass_nbr, u, slot wait) orange, copies of registers purple.
Written with the standard library alone, so that it runs wherever the checks run.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

COLOURS = {
    "decode": (200, 30, 30),
    "read-back": (200, 30, 30),
    "neighbor command": (30, 80, 220),
    "skip request": (20, 150, 40),
    "copy": (140, 40, 170),
}
CLEARS = (230, 130, 0)
UNUSED = (170, 170, 170)
OUTLINE = (0, 0, 0)
MACRO = (110, 160, 200)
MARK = (0, 0, 0)


def fail(text):
    print(f"FAIL eco_spare_picture: {text}")
    sys.exit(1)


def colour(function):
    for key, value in COLOURS.items():
        if function.startswith(key):
            return value
    return CLEARS


def read_def(path, marks):
    """Die area, macro and partition boxes, and the places of the marked instances (um)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    places = {}
    blocks = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text):
        name, master, x, y, _ = match.groups()
        plain = name.replace("\\", "")
        if master.startswith("fakeram") or master == "srp_part":
            blocks.append((master, int(x) / scale, int(y) / scale))
        if plain in marks:
            places[plain] = (int(x) / scale, int(y) / scale)
    missing = [mark for mark in marks if mark not in places]
    if missing:
        fail(f"{path}: no placed instance {missing[0]}")
    return die, blocks, places


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the macros and partitions")
    parser.add_argument("--spares", required=True, help="the top's spare table (name, kind, master, x_um, y_um)")
    parser.add_argument("--map", required=True, help="the ECO's map of used spares (spare, kind, function, ...)")
    parser.add_argument("--mark", action="append", default=[], help="an instance to mark with a cross")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.spares) as stream:
        spares = {row["name"]: (float(row["x_um"]), float(row["y_um"]), row["kind"])
                  for row in csv.DictReader(stream)}
    with open(arguments.map) as stream:
        used = {row["spare"]: row["function"] for row in csv.DictReader(stream)}
    if not spares or not used:
        fail("an empty spare table or map")
    unknown = [name for name in used if name not in spares]
    if unknown:
        fail(f"{unknown[0]} of the map is not in the spare table")
    die, blocks, places = read_def(arguments.def_file, arguments.mark)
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

    box(die[0], die[1], die[2] - 1 / s, die[3] - 1 / s, OUTLINE)
    for master, x, y in blocks:
        if master not in sizes:
            fail(f"no LEF size of {master}")
        w, h = sizes[master]
        box(x, y, x + w, y + h, MACRO if master.startswith("fakeram") else OUTLINE)
    for name, (x, y, kind) in sorted(spares.items()):
        if kind != "tie" and name not in used:
            square(x, y, 1, UNUSED)
    for name, function in sorted(used.items()):
        x, y, _ = spares[name]
        square(x, y, 2, colour(function))
    for name, (x, y) in places.items():
        for d in range(-6, 7):
            dot(x + d / s, y + d / s, MARK)
            dot(x + d / s, y - d / s, MARK)
    write_png(arguments.out, width, height, pixels)
    print(f"eco_spare_picture: {len(used)} used and {len(spares) - len(used)} other spares, "
          f"{len(places)} marks, {width} x {height} pixels in {arguments.out}")


if __name__ == "__main__":
    main()
