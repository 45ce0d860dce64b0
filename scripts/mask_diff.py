#!/usr/bin/env python3
# ==========================================================================
# mask_diff.py   Masks that differ between two GDS files of one block
# ==========================================================================

"""Compares the flattened shapes of two GDS files layer by layer (each
layer/datatype pair of either file) and lists the masks whose shapes
differ, with the area of their difference. It fails when a mask outside
--may-change differs, or when either file cannot be read. Layers are named by the
kit's layer map (LEF/DEF purpose 'NET', 'PIN', and so on are folded into
their layer)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, need_file, run_main  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, metavar="GDS")
    parser.add_argument("--after", required=True, metavar="GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True,
                        help="the kit's layer map (name purpose layer type)")
    parser.add_argument("--may-change", nargs="*", default=[],
                        metavar="MASK",
                        help="masks that a metal-only change may alter; "
                             "every other mask must be the same")
    return parser.parse_args()


def read_map(path):
    names = {}
    with open(need_file(path, "layer map")) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            name, purpose, layer, datatype = words[:4]
            if name == "NAME":
                name = f"{purpose.split('/')[0]} text"
            try:
                for number in layer.split(","):
                    for kind in datatype.split(","):
                        names.setdefault((int(number), int(kind)), name)
            except ValueError:
                continue
    return names


def main():
    args = parse_args()
    verdict = Verdict("mask_diff")
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"the klayout module is missing: {error}")
    names = read_map(args.map)

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(need_file(path, "GDS"))
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"{path} has no cell {args.top}")
        layouts.append((layout, top))

    if abs(layouts[0][0].dbu - layouts[1][0].dbu) > 1e-12:
        raise CheckError(f"the files have different database units "
                         f"({layouts[0][0].dbu} and {layouts[1][0].dbu} um)")

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    masks = {}
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2

        # Labels are no polygons, so they are compared by string and place.
        labels = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            found = set()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if shape.is_text():
                        text = shape.text.transformed(shapes.trans())
                        found.add((text.string, text.x, text.y))
                    shapes.next()
            labels.append(found)
        moved = len(labels[0] ^ labels[1])

        name = names.get(key, f"{key[0]}/{key[1]}")
        entry = masks.setdefault(name, [0.0, [], 0])
        entry[0] += area
        entry[1].append(f"{key[0]}/{key[1]}")
        entry[2] += moved

    rows = []
    changed = []
    for name in sorted(masks):
        area, keys_of, moved = masks[name]
        differs = area > 0 or moved > 0
        rows.append([name, " ".join(keys_of), f"{area:.3f}", moved,
                     "differs" if differs else "same"])
        if differs:
            changed.append(name)
    verdict.table("masks, by the kit's layer map (area of the XOR in um2, "
                  "labels in one file only)",
                  ["mask", "gds_layers", "xor_area_um2", "labels", "state"],
                  rows)
    verdict.figure("masks_changed", len(changed))
    verdict.note(f"masks that differ: {', '.join(changed) or 'none'}")
    verdict.expect(len(masks) > 0, f"{len(masks)} masks compared",
                   "no layer found in either file")
    unexpected = [name for name in changed if name not in args.may_change]
    held = [name for name in masks if name not in args.may_change]
    verdict.expect(not unexpected,
                   f"{len(held)} masks outside the metal ones that the change "
                   f"may alter are unchanged",
                   f"masks that must stay differ: {', '.join(unexpected)}")
    return verdict.finish()


if __name__ == "__main__":
    run_main("mask_diff", main)
