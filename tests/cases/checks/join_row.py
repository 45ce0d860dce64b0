#!/usr/bin/env python3
# ==========================================================================
# join_row.py   Small row of abutted blocks for the join DRC
# ==========================================================================

import argparse

import klayout.db as kdb

# SG13G2 stream numbers
NWELL = (31, 0)
TOPMETAL1 = (126, 0)
BOUNDARY = (189, 4)

BLOCK_W = 60.0
BLOCK_H = 30.0
BLOCKS = 3
STRIP_W = 10.0
WELL = (10.0, 16.0)
COLUMNS = (6.0, 16.0, 41.8, 51.8)
COLUMN_W = 2.2

# The good wells stand 2.0 um apart at a join, above the 1.8 um that NW.b1
# asks of wells of different nets. The close ones stand 1.3 um apart.
WELL_INSET = {"good": (1.0, 1.0), "close": (1.0, 0.3)}


def write_row(variant, output):
    layout = kdb.Layout()
    layout.dbu = 0.001
    nwell = layout.layer(*NWELL)
    topmetal1 = layout.layer(*TOPMETAL1)
    boundary = layout.layer(*BOUNDARY)

    # Block
    block = layout.create_cell("tiny_block")
    west, east = WELL_INSET[variant]
    block.shapes(nwell).insert(
        kdb.DBox(west, WELL[0], BLOCK_W - east, WELL[1]))
    for x in COLUMNS:
        block.shapes(topmetal1).insert(kdb.DBox(x, 0, x + COLUMN_W, BLOCK_H))
    block.shapes(boundary).insert(kdb.DBox(0, 0, BLOCK_W, BLOCK_H))

    # Row
    row = layout.create_cell("tiny_row")
    for index in range(BLOCKS):
        row.insert(kdb.DCellInstArray(
            block.cell_index(),
            kdb.DTrans(STRIP_W + index * BLOCK_W, 0)))
    row.shapes(boundary).insert(
        kdb.DBox(0, 0, 2 * STRIP_W + BLOCKS * BLOCK_W, BLOCK_H))
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(
        description="Write a row of three abutted blocks whose wells stand "
                    "far enough apart at the joins, or too close.")
    parser.add_argument("variant", choices=sorted(WELL_INSET))
    parser.add_argument("output")
    args = parser.parse_args()
    write_row(args.variant, args.output)


if __name__ == "__main__":
    main()
