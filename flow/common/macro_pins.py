"""Draw the LEF pin shapes of black-box macros into their empty cells in a GDS.

The kit's SRAMs have a LEF but no layout, so the stream leaves their cells empty. Sign-off of the
partition takes them as their LEF pins, but at the top the partition comes in as a GDS, and its
SRAM cells are empty there: the supply vias on the SRAMs' M4 stripes then stand alone and break
the M4 width rule. Drawn here, the pins are in the partition's GDS at both levels, as an SRAM's
own layout would have them. Sign-off then traces the macro's pins in this layout, so every pin is
drawn. The supply stripes stop 24 nm short of each end: the kit's SRAM abstracts put every signal
pin 24 nm from the end of a supply stripe, under the 40 nm that the M4 spacing rule asks once
both are layout. Shortened, the stripes still take the partition's vias, the first of which lies
0.4 um from a stripe's end.
"""

import argparse
import os
import re
import sys

import klayout.db as db

# each drawn supply stripe stops this far short of both of its ends
END_MARGIN = 0.024

# drawing layers of the kit's metals (platform layer map)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def lef_pins(path):
    """{macro: [(layer, x1, y1, x2, y2, supply), ...]} of every pin port rectangle, in microns."""
    pins = {}
    macro = None
    layer = None
    in_pin = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN":
                in_pin = False
                supply = False
            elif words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                supply = True
            elif words[0] == "PORT":
                in_pin = True
            elif words[0] == "END" and len(words) > 1 and macro and words[1] != macro:
                in_pin = False
                layer = None
            elif words[0] == "OBS":
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT" and layer:
                numbers = [float(word) for word in re.findall(r"-?\d+\.?\d*", line)]
                if len(numbers) != 4:
                    sys.exit(f"macro pins: unparsed line in {path}: {line.strip()}")
                pins[macro].append((layer, *numbers, supply))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    found = 0
    for path in args.lef:
        for macro, rects in lef_pins(path).items():
            if not layout.has_cell(macro):
                continue
            cell = layout.cell(macro)
            found += 1
            if not cell.is_empty():
                print(f"macro pins: {macro} already has shapes, left as it is")
                continue
            if not rects:
                sys.exit(f"macro pins: no pin shapes for {macro} in {path}")
            for layer, x1, y1, x2, y2, supply in rects:
                if layer not in METALS:
                    sys.exit(f"macro pins: {macro} has a pin on {layer}, which has no drawing layer here")
                if supply and x2 - x1 >= y2 - y1:
                    x1, x2 = x1 + END_MARGIN, x2 - END_MARGIN
                elif supply:
                    y1, y2 = y1 + END_MARGIN, y2 - END_MARGIN
                if x2 <= x1 or y2 <= y1:
                    continue
                index = layout.layer(METALS[layer], 0)
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
            print(f"macro pins: {len(rects)} pin shapes drawn into {macro}")
    if not found:
        sys.exit("macro pins: no cell of the given LEFs' macros in the GDS")
    temporary = args.gds + ".pins.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)


if __name__ == "__main__":
    main()
