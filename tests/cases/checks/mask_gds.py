#!/usr/bin/env python3
# ==========================================================================
# mask_gds.py   Small block GDS before and after a change
# ==========================================================================

import argparse

import klayout.db as kdb

# SG13G2 stream numbers
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
BOUNDARY = (189, 4)

TOP = "tiny_block"
LEAF = "tiny_inv"
VARIANTS = ["base", "metal2", "activ", "label"]


def write_gds(variant, output):
    layout = kdb.Layout()
    layout.dbu = 0.001

    # Inverter, placed twice, so a change in it shows at both places
    leaf = layout.create_cell(LEAF)
    activ_w = 1.2 if variant == "activ" else 1.0
    leaf.shapes(layout.layer(*ACTIV)).insert(kdb.DBox(0.3, 0.5, 0.3 + activ_w,
                                                      3.2))
    leaf.shapes(layout.layer(*GATPOLY)).insert(kdb.DBox(0.7, 0.2, 0.9, 3.5))
    leaf.shapes(layout.layer(*METAL1)).insert(kdb.DBox(1.2, 0.8, 1.5, 3.0))

    top = layout.create_cell(TOP)
    for x in (2.0, 8.0):
        top.insert(kdb.DCellInstArray(leaf.cell_index(),
                                      kdb.DTrans(kdb.DVector(x, 1.0))))
    top.shapes(layout.layer(*BOUNDARY)).insert(kdb.DBox(0, 0, 20.0, 6.0))

    # Wire from the first inverter's output to the pin
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    top.shapes(via1).insert(kdb.DBox(3.26, 2.66, 3.45, 2.85))
    end = 16.0 if variant == "metal2" else 19.0
    top.shapes(metal2).insert(kdb.DBox(3.1, 2.5, end, 3.0))
    if variant == "metal2":
        top.shapes(metal2).insert(kdb.DBox(15.5, 2.5, 16.0, 5.0))
    label_x = 6.0 if variant == "label" else 4.0
    top.shapes(layout.layer(*METAL2_TEXT)).insert(
        kdb.DText("out", kdb.DTrans(kdb.DVector(label_x, 2.75))))
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(prog="mask_gds.py")
    parser.add_argument("variant", choices=VARIANTS)
    parser.add_argument("output")
    args = parser.parse_args()
    write_gds(args.variant, args.output)


if __name__ == "__main__":
    main()
