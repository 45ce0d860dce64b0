#!/usr/bin/env python3
# ==========================================================================
# pin_order.py   Pin-order file of a block from its abstract LEF
# ==========================================================================

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin_order: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"pin_order: MACRO {macro.group(1)} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
            continue
        layer = None
        shape = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and shape is None:
                shape = (layer, *map(float, words[1:5]))
        if shape is None:
            sys.exit(f"pin_order: pin {name} has no RECT")
        pins.append((name, shape))
    return macro.group(1), width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        return None
    return edge


def main():
    parser = argparse.ArgumentParser(description="Write the pin-order file of a block from its abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    macro, width, height, pins = read_pins(args.lef)
    rows = []
    for name, shape in pins:
        edge = edge_of(shape, width, height)
        if edge is None:
            sys.exit(f"pin_order: pin {name} does not touch an edge of {macro}")
        layer, x0, y0, x1, y1 = shape
        if edge in ("west", "east"):
            offset, size = (y0 + y1) / 2, y1 - y0
        else:
            offset, size = (x0 + x1) / 2, x1 - x0
        rows.append([name, edge, offset, layer, size])

    # Order runs south to north on the west and east edges, and west to
    # east on the north and south edges.
    order = {}
    for edge in ("west", "east", "north", "south"):
        on_edge = sorted((row for row in rows if row[1] == edge), key=lambda row: (row[2], row[0]))
        for index, row in enumerate(on_edge):
            order[row[0]] = index

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/pin_order.py from the abstract of {macro} ({width:.2f} x {height:.2f} um)\n")
        out.write(f"# {'pin':<24} {'edge':<6} {'order':>5} {'layer':<8} {'offset_um':>10} {'width_um':>8}\n")
        edge_rank = {"west": 0, "east": 1, "north": 2, "south": 3}
        for name, edge, offset, layer, size in sorted(rows, key=lambda row: (edge_rank[row[1]], row[2], row[0])):
            out.write(f"{name:<26} {edge:<6} {order[name]:>5} {layer:<8} {offset:>10.3f} {size:>8.3f}\n")
    print(f"pin_order: {len(rows)} pins of {macro} written to {args.output}")


if __name__ == "__main__":
    main()
