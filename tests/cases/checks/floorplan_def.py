#!/usr/bin/env python3
# ==========================================================================
# floorplan_def.py   Placed block layouts for the floorplan check
# ==========================================================================

import argparse
import math

UNITS = 1000
DIE_W = 1650.0
DIE_H = 1100.0
CORE_X = 10.0
CORE_Y = 10.0
SITE_W = 0.48
ROW_H = 3.78
SITES = 3395
ROWS = 285
CELL = "sg13g2_dfrbp_1"
CELL_W = 13.92
HALO = 20.0

BANK = ("RM_IHPSG13_1P_512x16_c2_bm_bist", 236.80, 191.34)
QUEUE = ("RM_IHPSG13_1P_512x32_c2_bm_bist", 416.64, 191.34)
BASIS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", 784.48, 64.36)

VARIANTS = ["good", "good_scan_routed", "utilization", "aspect", "halo",
            "bank_order", "bank_orient", "queue_place", "queue_orient",
            "basis_place", "pin_side", "bus_layer", "bus_band",
            "pin_topmetal", "supply_topmetal", "scan_open",
            "route_topmetal"]


def db(value):
    return int(round(value * UNITS))


def west_bus_pins():
    names = ["cell_in_valid", "cell_in_last"]
    names += [f"cell_in_tag[{i}]" for i in range(2)]
    names += [f"cell_in_data[{i}]" for i in range(64)]
    names += ["res_in_valid"]
    names += [f"res_in_data[{i}]" for i in range(64)]
    names += [f"credit_out[{i}]" for i in range(4)]
    return names


def east_name(name):
    if name.startswith("credit_out"):
        return name.replace("credit_out", "credit_in")
    return name.replace("_in_", "_out_")


def north_pins():
    names = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode",
             "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_hreadyout",
             "ahb_hresp"]
    names += [f"inst_id[{i}]" for i in range(2)]
    names += [f"scan_in[{i}]" for i in range(8)]
    names += [f"scan_out[{i}]" for i in range(8)]
    return names


def build(variant):
    die_h = DIE_H + (30.0 if variant == "aspect" else 0.0)
    core = (CORE_X, CORE_Y, CORE_X + SITES * SITE_W, CORE_Y + ROWS * ROW_H)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN omp ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {db(DIE_W)} {db(die_h)} ) ;"]

    # Macros
    macros = []
    queue_y = core[1] + (100.0 if variant == "queue_place" else 0.0)
    macros.append(("u_queue.u_mem", QUEUE, core[0], queue_y,
                   "N" if variant == "queue_orient" else "FS"))
    x = core[0] + QUEUE[1] + 2 * HALO
    slots = [0, 1, 2, 3]
    if variant == "bank_order":
        slots = [0, 2, 1, 3]
    for slot in range(4):
        bank = slots[slot]
        orient = "N" if variant == "bank_orient" and bank == 0 else "FS"
        macros.append((f"u_bank{bank}.u_mem", BANK, x, core[1], orient))
        x += BANK[1] + 2 * HALO
    basis_x = core[2] - BASIS[1] - (30.0 if variant == "basis_place" else 0.0)
    basis_y = core[3] - BASIS[2]
    macros.append(("u_basis.u_mem", BASIS, basis_x, basis_y, "N"))

    # Rows cut around the macros
    row_halo = 10.0 if variant == "halo" else HALO
    for row in range(ROWS):
        y = CORE_Y + row * ROW_H
        blocked = sorted((mx - row_halo, mx + m[1] + row_halo)
                         for _, m, mx, my, _ in macros
                         if my - row_halo < y + ROW_H and
                         y < my + m[2] + row_halo)
        start = core[0]
        segments = []
        for low, high in blocked + [(core[2], core[2])]:
            if low > start:
                segments.append((start, min(low, core[2])))
            start = max(start, high)
        orient = "FS" if row % 2 else "N"
        for index, (low, high) in enumerate(segments):
            first = math.ceil(round((low - core[0]) / SITE_W, 6))
            last = math.floor(round((high - core[0]) / SITE_W, 6))
            if last - first < 1:
                continue
            lines.append(f"ROW ROW_{row}_{index} CoreSite "
                         f"{db(core[0] + first * SITE_W)} {db(y)} {orient} "
                         f"DO {last - first} BY 1 STEP {db(SITE_W)} 0 ;")

    # Standard cells
    boxes = [(mx - HALO, my - HALO, mx + m[1] + HALO, my + m[2] + HALO)
             for _, m, mx, my, _ in macros]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(m[1] * m[2] for _, m, _, _, _ in macros)
    target = 0.45 if variant == "utilization" else 0.53
    wanted = int((target * core_area - macro_area) / (CELL_W * ROW_H)) + 1
    cells = []
    step = CELL_W + SITE_W * 5
    for row in range(ROWS):
        y = core[1] + row * ROW_H
        position = core[0]
        while position + CELL_W <= core[2] and len(cells) < wanted:
            box = (position, y, position + CELL_W, y + ROW_H)
            if not any(box[0] < b[2] and b[0] < box[2] and
                       box[1] < b[3] and b[1] < box[3] for b in boxes):
                cells.append((position, y, "FS" if row % 2 else "N"))
            position += step
    if variant == "halo":
        bank1 = [m for m in macros if m[0].startswith("u_bank1")][0]
        y = core[1] + 53 * ROW_H
        cells.append((bank1[2] + 40.0, y, "FS"))

    lines.append(f"COMPONENTS {len(macros) + len(cells)} ;")
    halo = db(10.0 if variant == "halo" else HALO)
    for name, macro, mx, my, orient in macros:
        lines.append(f"- {name} {macro[0]} + FIXED ( {db(mx)} {db(my)} ) "
                     f"{orient} + HALO {halo} {halo} {halo} {halo} ;")
    for index, (cx, cy, orient) in enumerate(cells):
        lines.append(f"- c{index} {CELL} + PLACED ( {db(cx)} {db(cy)} ) "
                     f"{orient} ;")
    lines.append("END COMPONENTS")

    # Pins
    pins = []
    middle = core[1] + (core[3] - core[1]) / 2.0
    base = 100.0 if variant == "bus_band" else middle - 70.0
    for index, name in enumerate(west_bus_pins()):
        y = base + index * 1.0
        layer = "Metal2" if variant == "bus_layer" and \
            name == "cell_in_data[5]" else "Metal3"
        west_x = 0.0
        if variant == "pin_side" and name == "credit_out[2]":
            west_x = DIE_W
        pins.append((name, layer, west_x, y, "INPUT"))
        pins.append((east_name(name), "Metal3", DIE_W, y, "OUTPUT"))
    for index, name in enumerate(north_pins()):
        layer = "TopMetal2" if variant == "pin_topmetal" and \
            name == "ahb_hsel" else "Metal2"
        pins.append((name, layer, 100.0 + index * 5.0, die_h, "INPUT"))
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, layer, px, py, direction in pins:
        if px == 0.0:
            rect = "( 0 -140 ) ( 400 140 )"
        elif px == DIE_W:
            rect = "( -400 -140 ) ( 0 140 )"
        else:
            rect = "( -140 -400 ) ( 140 0 )"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} "
                     f"+ USE SIGNAL + LAYER {layer} {rect} + PLACED "
                     f"( {db(px)} {db(py)} ) N ;")
    for supply in ("VDD", "VSS"):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT "
                     f"+ USE {use} + LAYER TopMetal1 ( -900 0 ) ( 900 "
                     f"{db(die_h)} ) + FIXED ( {db(300.0)} 0 ) N ;")
    lines.append("END PINS")

    # Supplies
    strap = "TopMetal2" if variant == "supply_topmetal" else "TopMetal1"
    lines.append("SPECIALNETS 2 ;")
    for supply, x in (("VDD", 300.0), ("VSS", 340.0)):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines.append(f"- {supply} ( PIN {supply} ) + USE {use} + ROUTED "
                     f"{strap} 1800 + SHAPE STRIPE ( {db(x)} 0 ) "
                     f"( {db(x)} {db(die_h)} ) NEW Metal1 440 + SHAPE "
                     f"FOLLOWPIN ( {db(core[0])} {db(CORE_Y)} ) "
                     f"( {db(core[2])} {db(CORE_Y)} ) ;")
    lines.append("END SPECIALNETS")

    # Nets
    scan = variant in ("good_scan_routed", "scan_open", "route_topmetal")
    if scan:
        nets = []
        for chain in range(8):
            nets.append((f"scan_in[{chain}]", f"c{chain * 2}", "D"))
            if not (variant == "scan_open" and chain == 7):
                nets.append((f"scan_out[{chain}]", f"c{chain * 2 + 1}", "Q"))
        lines.append(f"NETS {len(nets)} ;")
        for index, (port, cell, pin) in enumerate(nets):
            top = "TopMetal2" if variant == "route_topmetal" and index == 3 \
                else "Metal3"
            lines.append(f"- {port} ( PIN {port} ) ( {cell} {pin} ) "
                         f"+ USE SIGNAL + ROUTED Metal2 ( 1000 2000 ) "
                         f"( 1000 9000 ) NEW {top} ( 1000 9000 ) "
                         f"( 5000 9000 ) ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog="floorplan_def.py")
    parser.add_argument("variant", choices=VARIANTS)
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(build(args.variant))


if __name__ == "__main__":
    main()
