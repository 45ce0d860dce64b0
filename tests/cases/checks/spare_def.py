#!/usr/bin/env python3
# ==========================================================================
# spare_def.py   Placed block with spare cell groups
# ==========================================================================

import argparse

UNITS = 1000
DIE_W = 600.0
DIE_H = 480.0
CORE_X = 10.0
CORE_Y = 10.0
SITE_W = 0.48
ROW_H = 3.78
SITES = 1208
ROWS = 122
HALO = 10.0

# The SRAM is mirrored (FS), so its pins face north and the pin band lies
# above it.
SRAM = ("RM_IHPSG13_1P_512x16_c2_bm_bist", 236.80, 191.34)
SRAM_X = CORE_X
SRAM_Y = CORE_Y

# Lower left corners of the groups, in um
GROUPS = {
    0: (330.0, 100.0),
    1: (500.0, 100.0),
    2: (100.0, 380.0),
    3: (300.0, 380.0),
    4: (500.0, 380.0),
}
MEMBERS = [
    ("inv_0", "sg13g2_inv_1", 1.44, ["A"]),
    ("nand2_0", "sg13g2_nand2_1", 1.92, ["A", "B"]),
    ("nor2_0", "sg13g2_nor2_1", 1.92, ["A", "B"]),
    ("tielo_0", "sg13g2_tielo", 1.92, []),
    ("tiehi_0", "sg13g2_tiehi", 1.92, []),
]

# Logic cells: name, master, lower left corner in um
LOGIC = [
    ("u_intake.data_reg_0", "sg13g2_dfrbp_1", 300.0, 30.0),
    ("u_intake.data_reg_1", "sg13g2_dfrbp_1", 520.0, 30.0),
    ("u_seq.state_reg", "sg13g2_dfrbp_1", 380.0, 160.0),
    ("u_seq.next_0", "sg13g2_nand2_1", 540.0, 180.0),
    ("u_ahb.rdata_reg", "sg13g2_dfrbp_1", 80.0, 340.0),
    ("u_ahb.hready_reg", "sg13g2_dfrbp_1", 150.0, 450.0),
    ("u_residual.sum_reg", "sg13g2_dfrbp_1", 360.0, 430.0),
    ("u_argmax.best_reg", "sg13g2_dfrbp_1", 540.0, 440.0),
    ("u_link.cell_reg", "sg13g2_dfrbp_1", 300.0, 301.0),
    ("u_bank0.rd_reg", "sg13g2_dfrbp_1", 120.0, 262.0),
]
FAR_CELL = ("u_result.head_reg", "sg13g2_dfrbp_1", 580.0, 250.0)

VARIANTS = ["good", "missing_type", "open_input", "stray_input", "exhausted", "bus_channel", "pin_band",
            "far_cell"]


def db(value):
    return int(round(value * UNITS))


def snap(x, y):
    column = round((x - CORE_X) / SITE_W)
    row = round((y - CORE_Y) / ROW_H)
    return CORE_X + column * SITE_W, CORE_Y + row * ROW_H, \
        "FS" if row % 2 else "N"


def west_bus_pins():
    names = ["cell_in_valid"]
    names += [f"cell_in_data[{i}]" for i in range(4)]
    names += ["res_in_valid"]
    names += [f"res_in_data[{i}]" for i in range(2)]
    names += [f"credit_out[{i}]" for i in range(2)]
    return names


def east_name(name):
    if name.startswith("credit_out"):
        return name.replace("credit_out", "credit_in")
    return name.replace("_in_", "_out_")


def build(variant):
    core = (CORE_X, CORE_Y, CORE_X + SITES * SITE_W, CORE_Y + ROWS * ROW_H)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN spare_block ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {db(DIE_W)} {db(DIE_H)} ) ;"]

    # Rows cut at the SRAM halo
    sram_top = SRAM_Y + SRAM[2] + HALO
    sram_right = SRAM_X + SRAM[1] + HALO
    for row in range(ROWS):
        y = CORE_Y + row * ROW_H
        first = 0
        if y < sram_top:
            first = int((sram_right - CORE_X) / SITE_W) + 1
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {db(CORE_X + first * SITE_W)} "
                     f"{db(y)} {orient} DO {SITES - first} BY 1 "
                     f"STEP {db(SITE_W)} 0 ;")

    # Spare groups
    spares = []
    ties = {}
    for group, (gx, gy) in GROUPS.items():
        x = gx
        for suffix, master, width, inputs in MEMBERS:
            name = f"spare_g{group:03d}_{suffix}"
            place = (x, gy)
            x += width + SITE_W
            if variant == "missing_type" and name == "spare_g002_nor2_0":
                continue
            if variant == "bus_channel" and name == "spare_g003_inv_0":
                place = (320.0, 301.0)
            if variant == "pin_band" and name == "spare_g002_tiehi_0":
                place = (150.0, 240.0)
            spares.append((name, master, place))
            tie = f"spare_g{group:03d}_low_0"
            for pin in inputs:
                if variant == "open_input" and name == "spare_g001_nand2_0" \
                        and pin == "B":
                    continue
                if variant == "stray_input" and name == "spare_g002_nand2_0" \
                        and pin == "A":
                    ties.setdefault("spare_g001_low_0", []).append((name, pin))
                    continue
                ties.setdefault(tie, []).append((name, pin))
            if master == "sg13g2_tielo":
                ties.setdefault(tie, []).insert(0, (name, "L_LO"))

    # A second inverter in group 1 has been taken by a fix.
    spares.append(("spare_g001_inv_1", "sg13g2_inv_1",
                   (GROUPS[1][0] + 12.0, GROUPS[1][1])))

    # Components
    logic = list(LOGIC)
    if variant == "far_cell":
        logic.append(FAR_CELL)
    lines.append(f"COMPONENTS {1 + len(spares) + len(logic)} ;")
    halo = db(HALO)
    lines.append(f"- u_bank0.u_mem {SRAM[0]} + FIXED ( {db(SRAM_X)} "
                 f"{db(SRAM_Y)} ) FS + HALO {halo} {halo} {halo} {halo} ;")
    for name, master, (x, y) in spares:
        x, y, orient = snap(x, y)
        lines.append(f"- {name} {master} + PLACED ( {db(x)} {db(y)} ) "
                     f"{orient} ;")
    for name, master, x, y in logic:
        x, y, orient = snap(x, y)
        lines.append(f"- {name} {master} + PLACED ( {db(x)} {db(y)} ) "
                     f"{orient} ;")
    lines.append("END COMPONENTS")

    # Pins
    pins = []
    for index, name in enumerate(west_bus_pins()):
        y = 300.0 + index * 1.0
        pins.append((name, 0.0, y, "INPUT"))
        pins.append((east_name(name), DIE_W, y, "OUTPUT"))
    for index, name in enumerate(["clk", "rst_n"]):
        pins.append((name, 300.0 + index * 5.0, DIE_H, "INPUT"))
    lines.append(f"PINS {len(pins)} ;")
    for name, px, py, direction in pins:
        if px == 0.0:
            layer, rect = "Metal3", "( 0 -140 ) ( 400 140 )"
        elif px == DIE_W:
            layer, rect = "Metal3", "( -400 -140 ) ( 0 140 )"
        else:
            layer, rect = "Metal2", "( -140 -400 ) ( 140 0 )"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} "
                     f"+ USE SIGNAL + LAYER {layer} {rect} + PLACED "
                     f"( {db(px)} {db(py)} ) N ;")
    lines.append("END PINS")

    # Nets
    nets = dict(ties)
    nets["u_seq.fix_n"] = [("u_seq.next_0", "Y"), ("spare_g001_inv_1", "A")]
    nets["u_intake.fix_d"] = [("spare_g001_inv_1", "Y"),
                              ("u_intake.data_reg_1", "D")]
    # Every NOR2 spare has been taken by a fix.
    if variant == "exhausted":
        for name, master, _ in spares:
            if master == "sg13g2_nor2_1":
                nets[f"u_seq.fix_{name}"] = [(name, "Y")]
    registers = [name for name, master, _, _ in logic
                 if master == "sg13g2_dfrbp_1"]
    nets["clk"] = [("PIN", "clk")] + [(name, "CLK") for name in registers]
    nets["rst_n"] = [("PIN", "rst_n")] + [(name, "RESET_B")
                                          for name in registers]
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        joined = " ".join(f"( {cell} {pin} )" for cell, pin in connections)
        lines.append(f"- {net} {joined} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog="spare_def.py")
    parser.add_argument("variant", choices=VARIANTS)
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(build(args.variant))


if __name__ == "__main__":
    main()
