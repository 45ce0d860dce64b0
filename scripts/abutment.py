#!/usr/bin/env python3
# ==========================================================================
# abutment.py   East and west pins match, views agree
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, liberty_cells, liberty_ports,
                      need_file, read_def, read_lef, read_liberty, read_text,
                      run_main)

EPSILON = 0.0005
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def arguments():
    parser = argparse.ArgumentParser(
        prog="abutment.py",
        description="Check that every east pin of the block lines up with "
                    "its west counterpart, and that the abstract, the GDS "
                    "and the Liberty models list the same ports.")
    parser.add_argument("--lef", nargs="+", metavar="LEF",
                        help="block abstract, with any LEF it needs")
    parser.add_argument("--macro", help="block macro in the LEF")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="block layout, checked like the abstract")
    parser.add_argument("--liberty", nargs="+", default=[], metavar="LIB",
                        help="block models, one a corner")
    parser.add_argument("--cell", help="block cell in the Liberty")
    parser.add_argument("--gds", metavar="GDS",
                        help="block layout stream, checked like the abstract "
                             "and compared with it")
    parser.add_argument("--top", help="block cell in the GDS")
    parser.add_argument("--map", dest="layer_map", metavar="MAP",
                        help="layer map with which the GDS was written")
    args = parser.parse_args()
    if not args.lef and not args.def_file and not args.gds:
        parser.error("give --lef, --def or --gds")
    if args.liberty and not args.lef:
        parser.error("--liberty is compared with the --lef abstract")
    if args.gds and not args.layer_map:
        parser.error("--gds needs the --map of its pin and label layers")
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


def report(verdict, label, problems):
    for problem in problems[:20]:
        verdict.fail(f"{label}: {problem}")
    if len(problems) > 20:
        verdict.fail(f"{label}: {len(problems) - 20} more mismatches")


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
    report(verdict, label, problems)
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


# --------------------------------------------------------------------------
# Layout stream
# --------------------------------------------------------------------------

def read_layer_map(path):
    layers = {}
    for line in read_text(path, "layer map").splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) < 4 or not words[2].isdigit() or not words[3].isdigit():
            continue
        name, purposes = words[0], words[1]
        number = (int(words[2]), int(words[3]))
        if name == "NAME":
            layer, _, purpose = purposes.partition("/")
            if purpose == "PIN":
                layers.setdefault(layer, {})["label"] = number
            continue
        kinds = purposes.split(",")
        if "PIN" in kinds:
            entry = layers.setdefault(name, {})
            if "NET" not in kinds or "pin" not in entry:
                entry["pin"] = number
    layers = {name: entry for name, entry in layers.items()
              if "pin" in entry and "label" in entry}
    if not layers:
        raise CheckError(f"{path} maps no layer to both a pin and a label")
    return layers


def gds_name(number):
    return f"{number[0]}/{number[1]}"


def describe(shape):
    return f"{shape[0]} ({', '.join(f'{value:.3f}' for value in shape[1:])})"


class GdsBlock:
    def __init__(self, name, extent):
        self.name = name
        self.extent = extent
        self.shapes = []
        self.labels = []


def read_gds(path, top, layer_map):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("--gds needs the klayout Python module")
    layout = kdb.Layout()
    try:
        layout.read(need_file(path, "GDS"))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise CheckError(f"{path} has no cell {top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"name the block with --top, {path} has "
                             f"{len(tops)} top cells")
        cell = tops[0]
    box = cell.dbbox()
    block = GdsBlock(cell.name, (box.left, box.bottom, box.right, box.top))

    # Pin shapes and labels of the top cell alone, since every standard
    # cell below carries pins and labels of its own.
    for layer, entry in layer_map.items():
        index = layout.find_layer(*entry["pin"])
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    continue
                box = shape.dbbox()
                if not (shape.is_box() or shape.polygon.is_box()):
                    raise CheckError(f"pin shape on {gds_name(entry['pin'])} "
                                     f"at {box} is not a rectangle")
                block.shapes.append((layer, box.left, box.bottom, box.right,
                                     box.top))
        index = layout.find_layer(*entry["label"])
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.dtext
                    block.labels.append((layer, text.string, text.x, text.y))
    if not block.shapes:
        raise CheckError(f"{path} has no pin shapes in {cell.name}")
    return block


def inside(x, y, shape):
    return (shape[1] - EPSILON <= x <= shape[3] + EPSILON
            and shape[2] - EPSILON <= y <= shape[4] + EPSILON)


def gds_pins(block, layer_map, left, right):
    pins = {}
    labels = {}
    problems = []
    named = set()
    for layer, name, x, y in block.labels:
        under = [shape for shape in block.shapes
                 if shape[0] == layer and inside(x, y, shape)]
        if not under:
            problems.append(f"label {name} on "
                            f"{gds_name(layer_map[layer]['label'])} at "
                            f"({x:.3f}, {y:.3f}) lies on no pin shape")
            continue
        for shape in under:
            named.add(shape)
            pins.setdefault(name, [])
            if shape not in pins[name]:
                pins[name].append(shape)
            labels.setdefault(name, []).append(
                (gds_name(layer_map[layer]["label"]), round(y, 3),
                 round(x - shape[1], 3)))
    for shape in block.shapes:
        if shape in named:
            continue
        if abs(shape[1] - left) <= EPSILON or abs(shape[3] - right) <= EPSILON:
            problems.append(f"pin shape on "
                            f"{gds_name(layer_map[shape[0]]['pin'])} at "
                            f"({shape[1]:.3f}, {shape[2]:.3f}) on the west or "
                            f"east edge has no label")
    named_pins = {name: [(gds_name(layer_map[shape[0]]["pin"]),) + shape[1:]
                         for shape in shapes]
                  for name, shapes in pins.items()}
    return named_pins, labels, problems


def compare_labels(verdict, label, labels):
    problems = []
    pairs = 0
    for name in sorted(labels):
        partner = counterpart(name)
        if not partner or partner not in labels:
            continue
        pairs += 1
        east = sorted(labels[name])
        west = sorted(labels[partner])
        if east != west:
            differ = [(first, second) for first, second in zip(east, west)
                      if first != second] or [(east, west)]
            problems.append(f"label {name} {differ[0][0]} against {partner} "
                            f"{differ[0][1]} (layer, y, x in the pin)")
    report(verdict, label, problems)
    if pairs and not problems:
        verdict.ok(f"{label}: {pairs} east labels match their west "
                   f"counterparts")


def compare_lef_gds(verdict, label, macro, block, layer_map):
    problems = []
    extent = tuple(round(value, 3) for value in block.extent)
    size = (0.0, 0.0, round(macro.width, 3), round(macro.height, 3))
    if extent != size:
        problems.append(f"GDS extent {extent} against LEF size {size}")

    def same(first, second):
        return first[0] == second[0] and all(
            abs(a - b) <= EPSILON for a, b in zip(first[1:], second[1:]))

    owned = set()
    for name, pin in sorted(macro.pins.items()):
        for shape in pin.shapes:
            if shape[0] not in layer_map:
                problems.append(f"{name} is on {shape[0]}, which the map "
                                f"gives no pin layer")
                continue
            found = [other for other in block.shapes if same(shape, other)]
            owned.update(found)
            if not found:
                problems.append(f"{name} {describe(shape)} has no GDS pin "
                                f"shape on "
                                f"{gds_name(layer_map[shape[0]]['pin'])}")
        if not any(text == name for _, text, _, _ in block.labels):
            problems.append(f"{name} has no label in the GDS")
    for layer, text, x, y in block.labels:
        pin = macro.pins.get(text)
        if pin is None:
            problems.append(f"GDS label {text} names no LEF pin")
        elif not any(shape[0] == layer and inside(x, y, shape)
                     for shape in pin.shapes):
            problems.append(f"GDS label {text} at ({x:.3f}, {y:.3f}) lies "
                            f"outside the LEF shapes of {text}")
    for shape in block.shapes:
        if shape not in owned:
            problems.append(f"GDS pin shape {describe(shape)} belongs to no "
                            f"LEF pin")
    report(verdict, label, problems)
    if not problems:
        verdict.ok(f"{label}: {len(macro.pins)} LEF pins and "
                   f"{len(block.shapes)} pin shapes agree with the GDS")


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

    # Layout stream
    if args.gds:
        layer_map = read_layer_map(args.layer_map)
        top = args.top or (macro.name if macro else None)
        block = read_gds(args.gds, top, layer_map)
        if macro:
            left, right = 0.0, macro.width
        else:
            left, right = block.extent[0], block.extent[2]
        label = f"GDS {block.name}"
        pins, labels, problems = gds_pins(block, layer_map, left, right)
        report(verdict, label, problems)
        compare_edges(verdict, label, pins, left, right)
        compare_labels(verdict, label, labels)
        if macro:
            compare_lef_gds(verdict, f"GDS {block.name} against LEF", macro,
                            block, layer_map)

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
