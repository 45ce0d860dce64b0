#!/usr/bin/env python3
# ==========================================================================
# antenna_cell.py   Small layouts for the GDS antenna check
# ==========================================================================

"""Write a cell with one gate of 0.2 um2 on a Metal1 wire, in one of these
variants:

  short   a wire of 10 um2, ratio 50
  long    a wire of 60 um2, ratio 300
  stand   a wire of 42 um2, ratio 210
  diode   the long wire with a diode on Metal1 beside the gate
  late    the long wire with a diode that only Metal2 joins

The kit's deck passes 'late', since the net holds a diode; the strict copy
counts the diode only from Metal2 up and fails the gate on Metal1.
"""

import argparse

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

WIRE_AREA = {"short": 10.0, "long": 60.0, "stand": 42.0, "diode": 60.0,
             "late": 60.0}
WIRE_WIDTH = 0.5


def write_cell(variant, output):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(*number) for name, number in
              [("activ", ACTIV), ("gatpoly", GATPOLY), ("cont", CONT),
               ("metal1", METAL1), ("via1", VIA1), ("metal2", METAL2)]}
    cell = layout.create_cell("antenna_cell")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    # A transistor whose gate, 0.2 by 1.0 um, has no contact on its source
    # or drain, so only its poly joins the net.
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("gatpoly", 0.9, -0.5, 1.1, 1.6)
    box("cont", 0.92, 1.3, 1.08, 1.46)

    # The wire starts over the poly contact and runs east on Metal1. Its
    # area counts in full, the landing pad included.
    pad = (0.75, 1.13, 1.25, 1.63)
    box("metal1", *pad)
    pad_area = (pad[2] - pad[0]) * (pad[3] - pad[1])
    length = (WIRE_AREA[variant] - pad_area) / WIRE_WIDTH
    box("metal1", 1.25, 1.13, 1.25 + length, 1.13 + WIRE_WIDTH)

    if variant in ("diode", "late"):
        # A diffusion of 1 um2 with two contacts, south of the wire's end.
        x = 1.25 + length - 2.0
        box("activ", x, -3.0, x + 1.0, -2.0)
        box("cont", x + 0.2, -2.6, x + 0.36, -2.44)
        box("cont", x + 0.6, -2.6, x + 0.76, -2.44)
        if variant == "diode":
            box("metal1", x, -2.8, x + 1.0, 1.13)
        else:
            # The diode's own Metal1 reaches the wire only through Metal2.
            box("metal1", x, -2.8, x + 1.0, -1.8)
            box("via1", x + 0.4, -2.2, x + 0.59, -2.01)
            box("via1", x + 0.4, 1.3, x + 0.59, 1.49)
            box("metal2", x + 0.3, -2.3, x + 0.7, 1.6)
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(
        description="Write a one-gate cell for the GDS antenna check.")
    parser.add_argument("variant", choices=sorted(WIRE_AREA))
    parser.add_argument("output")
    args = parser.parse_args()
    write_cell(args.variant, args.output)


if __name__ == "__main__":
    main()
