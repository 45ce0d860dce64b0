#!/usr/bin/env python3
# ==========================================================================
# abut_gds.py   Block GDS with matched or broken bus pins
# ==========================================================================

import argparse
import os
import sys

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from checklib import read_lef

# SG13G2 stream numbers: layer, pin datatype, label datatype
LAYERS = {
    "Metal2":    (10, 2, 25),
    "Metal3":    (30, 2, 25),
    "TopMetal1": (126, 2, 25),
}
BOUNDARY = (189, 4)

VARIANTS = ["good", "bad", "shifted"]


# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# A fault takes a pin's layer, rectangle and label point and returns them
# changed. A label point of None leaves the label out.
def move_up(layer, rect, point):
    return layer, [rect[0], rect[1] + 0.48, rect[2], rect[3] + 0.48], \
        (point[0], point[1] + 0.48)


def to_metal2(layer, rect, point):
    return "Metal2", rect, point


def no_label(layer, rect, point):
    return layer, rect, None


def label_inward(layer, rect, point):
    return layer, rect, (rect[0] + 0.05, point[1])


FAULTS = {
    "good": {},
    "bad": {
        "cell_out_valid": move_up,
        "cell_out_data[0]": to_metal2,
        "credit_out[1]": no_label,
        "res_out_data[0]": label_inward,
    },
    "shifted": {
        "cell_in_valid": move_up,
        "cell_out_valid": move_up,
    },
}


# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------

def write_gds(lef_path, variant, output):
    macro = next(iter(read_lef([lef_path]).macros.values()))
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(macro.name)
    boundary = layout.layer(*BOUNDARY)
    cell.shapes(boundary).insert(kdb.DBox(0, 0, macro.width, macro.height))

    faults = FAULTS[variant]
    for name, pin in macro.pins.items():
        for layer, x1, y1, x2, y2 in pin.shapes:
            rect = [x1, y1, x2, y2]
            point = ((x1 + x2) / 2, (y1 + y2) / 2)
            if name in faults:
                layer, rect, point = faults[name](layer, rect, point)
            number, pin_type, label_type = LAYERS[layer]
            drawn = layout.layer(number, 0)
            pin_layer = layout.layer(number, pin_type)
            box = kdb.DBox(*rect)
            cell.shapes(drawn).insert(box)
            cell.shapes(pin_layer).insert(box)
            if point is not None:
                cell.shapes(layout.layer(number, label_type)).insert(
                    kdb.DText(name, kdb.DTrans(*point)))
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(
        description="Write the block of a LEF as a GDS with its pins, "
                    "whole or with planted faults.")
    parser.add_argument("variant", choices=VARIANTS)
    parser.add_argument("output")
    parser.add_argument("--lef", default=os.path.join(HERE, "abut_good.lef"))
    args = parser.parse_args()
    write_gds(args.lef, args.variant, args.output)


if __name__ == "__main__":
    main()
