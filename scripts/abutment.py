#!/usr/bin/env python3
# ==========================================================================
# abutment.py   East and west pins match, LEF agrees with Liberty
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, liberty_cells, liberty_ports,
                      need_file, read_def, read_lef, read_liberty, run_main)

EPSILON = 0.0005
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def arguments():
    parser = argparse.ArgumentParser(
        prog="abutment.py",
        description="Check that every east pin of the block lines up with "
                    "its west counterpart, and that the abstract and the "
                    "Liberty models list the same ports.")
    parser.add_argument("--lef", nargs="+", metavar="LEF",
                        help="block abstract, with any LEF it needs")
    parser.add_argument("--macro", help="block macro in the LEF")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="block layout, checked like the abstract")
    parser.add_argument("--liberty", nargs="+", default=[], metavar="LIB",
                        help="block models, one a corner")
    parser.add_argument("--cell", help="block cell in the Liberty")
    args = parser.parse_args()
    if not args.lef and not args.def_file:
        parser.error("give --lef, --def or both")
    if args.liberty and not args.lef:
        parser.error("--liberty is compared with the --lef abstract")
    return args


def counterpart(name):
    for east, west in (("cell_out_", "cell_in_"), ("res_out_", "res_in_")):
        if name.startswith(east):
            return west + name[len(east):]
    if name.startswith("credit_in"):
        return "credit_out" + name[len("credit_in"):]
    return None


def is_west(name):
    return name.startswith(("cell_in_", "res_in_", "credit_out"))


def edge_shapes(shapes, edge, limit):
    if edge == "west":
        return sorted(shape for shape in shapes
                      if abs(shape[1] - limit) <= EPSILON)
    return sorted(shape for shape in shapes if abs(shape[3] - limit) <= EPSILON)


def signature(shape):
    layer, x1, y1, x2, y2 = shape
    return (layer, round(y1, 3), round(y2, 3), round(x2 - x1, 3))


def compare_edges(verdict, label, pins, left, right):
    east_names = sorted(name for name in pins if counterpart(name))
    west_names = sorted(name for name in pins if is_west(name))
    if not east_names or not west_names:
        raise CheckError(f"{label}: no east or west bus pins found")
    problems = []
    for name in east_names:
        partner = counterpart(name)
        if partner not in pins:
            problems.append(f"{name} has no {partner}")
            continue
        east = edge_shapes(pins[name], "east", right)
        west = edge_shapes(pins[partner], "west", left)
        if not east:
            problems.append(f"{name} does not touch the east edge")
        if not west:
            problems.append(f"{partner} does not touch the west edge")
        if east and west:
            east_shape = [signature(shape) for shape in east]
            west_shape = [signature(shape) for shape in west]
            if east_shape != west_shape:
                problems.append(f"{name} {east_shape[0]} against {partner} "
                                f"{west_shape[0]} (layer, y1, y2, width)")
            else:
                heights = {round(shape[4] - shape[2], 3)
                           for shape in east + west}
                if len(heights) != 1:
                    problems.append(f"{name} and {partner} differ in height")
    wanted = {counterpart(name) for name in east_names}
    for name in west_names:
        if name not in wanted:
            problems.append(f"{name} has no east counterpart")
    for problem in problems[:20]:
        verdict.fail(f"{label}: {problem}")
    if len(problems) > 20:
        verdict.fail(f"{label}: {len(problems) - 20} more mismatches")
    if not problems:
        verdict.ok(f"{label}: {len(east_names)} east pins match their west "
                   f"counterparts")


def lef_ports(macro):
    ports = {}
    for name, pin in macro.signal_pins().items():
        found = BIT.match(name)
        base, index = (found.group(1), int(found.group(2))) if found \
            else (name, None)
        entry = ports.setdefault(base, {"direction": set(), "bits": []})
        entry["direction"].add(pin.direction.lower())
        entry["bits"].append(index)
    result = {}
    for base, entry in ports.items():
        if len(entry["direction"]) != 1:
            raise CheckError(f"LEF bus {base} mixes directions")
        bits = entry["bits"]
        if None in bits:
            width = 1 if bits == [None] else -1
        else:
            width = len(bits) if sorted(bits) == list(range(len(bits))) \
                else -1
        result[base] = (entry["direction"].pop(), width)
    return result


def main():
    args = arguments()
    verdict = Verdict("abutment")

    # Abstract
    macro = None
    if args.lef:
        lef = read_lef(args.lef)
        blocks = {name: m for name, m in lef.macros.items()
                  if m.macro_class.startswith("BLOCK")}
        if args.macro:
            macro = lef.macros.get(args.macro)
            if macro is None:
                raise CheckError(f"macro {args.macro} is not in the LEF")
        elif len(blocks) == 1:
            macro = next(iter(blocks.values()))
        else:
            raise CheckError(f"name the block with --macro, the LEF has "
                             f"{len(blocks)} BLOCK macros")
        if macro.width is None:
            raise CheckError(f"macro {macro.name} has no SIZE")
        pins = {name: pin.shapes for name, pin in macro.signal_pins().items()}
        compare_edges(verdict, f"LEF {macro.name}", pins, 0.0, macro.width)

    # Layout
    if args.def_file:
        design = read_def(need_file(args.def_file, "DEF"))
        pins = {name: pin.boxes() for name, pin in design.pins.items()
                if pin.use not in ("POWER", "GROUND") and not pin.special}
        compare_edges(verdict, f"DEF {design.design}", pins,
                      design.die[0], design.die[2])

    # Models
    if args.liberty:
        from_lef = lef_ports(macro)
        cell_name = args.cell or macro.name
        for path in args.liberty:
            library = read_liberty(path)
            cells = liberty_cells(library)
            if cell_name not in cells:
                raise CheckError(f"{path} has no cell {cell_name}")
            from_lib = liberty_ports(library, cells[cell_name])
            label = os.path.basename(path)
            problems = []
            for name in sorted(set(from_lef) | set(from_lib)):
                if name not in from_lib:
                    problems.append(f"{name} is in the LEF only")
                elif name not in from_lef:
                    problems.append(f"{name} is in the Liberty only")
                elif from_lef[name] != from_lib[name]:
                    problems.append(f"{name} is {from_lef[name]} in the LEF "
                                    f"and {from_lib[name]} in the Liberty "
                                    f"(direction, width)")
            for problem in problems:
                verdict.fail(f"{label}: {problem}")
            if not problems:
                verdict.ok(f"{label}: {len(from_lib)} ports agree with the "
                           f"LEF")
    return verdict.finish()


if __name__ == "__main__":
    run_main("abutment", main)
