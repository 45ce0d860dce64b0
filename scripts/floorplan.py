#!/usr/bin/env python3
# ==========================================================================
# floorplan.py   Floorplan, pin and scan targets of a placed block
# ==========================================================================

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, box_gap, def_core, def_rows,
                      need_file, placed_box, read_def, read_lef, run_main,
                      run_tool, transform_side, work_dir)

WEST = re.compile(r"^(cell_in_|res_in_|credit_out)")
EAST = re.compile(r"^(cell_out_|res_out_|credit_in)")
EDGE_EPSILON = 0.001


def arguments():
    parser = argparse.ArgumentParser(
        prog="floorplan.py",
        description="Hold a placed or later layout to the floorplan, pin "
                    "and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", metavar="DEF")
    source.add_argument("--odb", metavar="ODB",
                        help="written out as DEF by --openroad first")
    parser.add_argument("--lef", nargs="+", required=True, metavar="LEF",
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--openroad", default="openroad", metavar="CMD")
    parser.add_argument("--work", default="build/checks/floorplan",
                        metavar="DIR")
    parser.add_argument("--utilization", type=float, default=53.0,
                        metavar="PCT")
    parser.add_argument("--utilization-tolerance", type=float, default=1.5,
                        metavar="POINTS")
    parser.add_argument("--after-cts", action="store_true",
                        help="hold utilization to its lower bound only")
    parser.add_argument("--aspect", type=float, default=1.5,
                        metavar="WIDTH/HEIGHT")
    parser.add_argument("--aspect-tolerance", type=float, default=1.0,
                        metavar="PCT")
    parser.add_argument("--halo", type=float, default=20.0, metavar="UM")
    parser.add_argument("--legalized", action="store_true",
                        help="cells sit in rows, so each cell's own distance "
                             "to the macros is held too")
    parser.add_argument("--edge-tolerance", type=float, default=25.0,
                        metavar="UM")
    parser.add_argument("--flush-tolerance", type=float, default=4.0,
                        metavar="UM")
    parser.add_argument("--bank-macro",
                        default="RM_IHPSG13_1P_512x16_c2_bm_bist")
    parser.add_argument("--queue-macro",
                        default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--basis-macro",
                        default="RM_IHPSG13_1P_64x64_c2_bm_bist")
    parser.add_argument("--bus-layer", default="Metal3")
    parser.add_argument("--top-layer", default="TopMetal1")
    parser.add_argument("--scan", action="store_true",
                        help="the layout is after scan stitching")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--routed", action="store_true",
                        help="the layout must carry signal routing")
    return parser.parse_args()


def examples(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def def_from_odb(args):
    work = work_dir(args.work)
    need_file(args.odb, "database")
    def_path = os.path.join(work, "from_odb.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(args.odb)}}}\n"
                     f"write_def {{{os.path.abspath(def_path)}}}\n")
    run_tool(shlex.split(args.openroad) +
             ["-no_init", "-exit", "-threads", "4", script],
             os.path.join(work, "write_def.log"), timeout=600)
    return def_path


def main():
    args = arguments()
    verdict = Verdict("floorplan")
    def_path = def_from_odb(args) if args.odb else args.def_file
    lef = read_lef(args.lef)
    design = read_def(need_file(def_path, "DEF"))
    rows = def_rows(design, lef)
    core = def_core(rows)
    die = design.die

    # Cells and macros
    cells = []
    macros = []
    for component in design.components.values():
        master = lef.macros.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} of "
                             f"{component.name} is in no LEF")
        if master.macro_class.startswith("BLOCK"):
            macros.append((component, master))
        elif master.macro_class.startswith(("CORE", "ENDCAP")):
            cells.append((component, master))
    if not cells:
        raise CheckError("the DEF holds no standard cells")
    if not macros:
        raise CheckError("the DEF holds no macros")

    # Utilization
    counted = [master for _, master in cells
               if "SPACER" not in master.macro_class and
               not re.search(r"fill|decap", master.name)]
    cell_area = sum(master.width * master.height for master in counted)
    macro_area = sum(master.width * master.height for _, master in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict.figure("utilization_pct", utilization, 2)
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    if args.after_cts:
        verdict.expect(utilization >= low,
                       f"utilization {utilization:.2f}% is at least {low}%",
                       f"utilization {utilization:.2f}% is below {low}%")
    else:
        verdict.expect(low <= utilization <= high,
                       f"utilization {utilization:.2f}% within "
                       f"{args.utilization} +- {args.utilization_tolerance}",
                       f"utilization {utilization:.2f}% outside "
                       f"{low:.2f} to {high:.2f}% (cells {cell_area:.0f} um2, "
                       f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    verdict.figure("aspect_ratio", aspect, 4)
    error = 100.0 * abs(aspect - args.aspect) / args.aspect
    verdict.expect(error <= args.aspect_tolerance,
                   f"outline {width:.2f} x {height:.2f} um, aspect "
                   f"{aspect:.4f}",
                   f"outline {width:.2f} x {height:.2f} um has aspect "
                   f"{aspect:.4f}, {error:.2f}% from {args.aspect}")

    # Placement status
    unplaced = [component.name for component, _ in cells
                if component.x is None]
    unplaced_macros = [component.name for component, _ in macros
                       if component.x is None]
    verdict.expect(not unplaced and not unplaced_macros,
                   f"{len(cells)} cells and {len(macros)} macros placed",
                   f"not placed: {examples(unplaced_macros + unplaced)}")

    # Keep-outs
    macro_boxes = {}
    for component, master in macros:
        if component.x is None:
            continue
        macro_boxes[component.name] = placed_box(
            master.width, master.height, component.x, component.y,
            component.orient)
    cell_boxes = []
    if args.legalized:
        cell_boxes = [placed_box(master.width, master.height, component.x,
                                 component.y, component.orient)
                      for component, master in cells
                      if component.x is not None]
    worst_halo = None
    for name, box in sorted(macro_boxes.items()):
        nearest_row = min(box_gap(box, row) for row in rows)
        worst_halo = nearest_row if worst_halo is None else \
            min(worst_halo, nearest_row)
        verdict.expect(nearest_row >= args.halo - EDGE_EPSILON,
                       f"{name} keeps {args.halo} um clear of rows",
                       f"{name} has a row {nearest_row:.2f} um away, inside "
                       f"its {args.halo} um keep-out")
        gaps = [box_gap(box, cell) for cell in cell_boxes]
        nearest = min([gap for gap in gaps if gap < args.halo - EDGE_EPSILON],
                      default=None)
        if args.legalized:
            verdict.expect(nearest is None,
                           f"{name} keeps {args.halo} um clear of cells",
                           f"{name} has a cell {nearest or 0.0:.2f} um away, "
                           f"inside its {args.halo} um keep-out")
        halo = design.components[name].halo
        if halo:
            verdict.expect(min(halo) >= args.halo - EDGE_EPSILON,
                           f"{name} halo {min(halo)} um in the layout",
                           f"{name} has a halo of {min(halo)} um in the "
                           f"layout, less than {args.halo} um")
    if worst_halo is not None:
        verdict.figure("min_halo_um", worst_halo, 2)

    # Macro positions
    def facing(component, master):
        return transform_side(master.pin_side(), component.orient)

    banks = {}
    for component, master in macros:
        if master.name == args.bank_macro:
            found = re.search(r"bank(\d+)", component.name)
            if found is None:
                verdict.fail(f"bank macro {component.name} has no bank "
                             f"number in its name")
                continue
            banks[int(found.group(1))] = (component, master)
    verdict.expect(sorted(banks) == [0, 1, 2, 3],
                   "banks u_bank0 to u_bank3 found",
                   f"bank macros found: {sorted(banks)}, expected 0 to 3")
    placed_banks = [(index, banks[index]) for index in sorted(banks)
                    if banks[index][0].x is not None]
    for index, (component, master) in placed_banks:
        box = macro_boxes[component.name]
        verdict.expect(box[1] - core[1] <= args.edge_tolerance,
                       f"bank {index} on the south edge",
                       f"bank {index} ({component.name}) is "
                       f"{box[1] - core[1]:.2f} um above the south core edge")
        side = facing(component, master)
        verdict.expect(side == "north",
                       f"bank {index} pins face north ({component.orient})",
                       f"bank {index} pins face {side} "
                       f"(orientation {component.orient})")
    order = [index for index, _ in
             sorted(placed_banks, key=lambda item: item[1][0].x)]
    verdict.expect(order == sorted(order),
                   "banks run west to east in order",
                   f"banks from west to east are {order}")

    queues = [(component, master) for component, master in macros
              if master.name == args.queue_macro]
    if verdict.expect(len(queues) == 1, "one queue macro",
                      f"{len(queues)} queue macros found") and \
            queues[0][0].x is not None:
        component, master = queues[0]
        box = macro_boxes[component.name]
        verdict.expect(box[0] - core[0] <= args.edge_tolerance and
                       box[1] - core[1] <= args.edge_tolerance,
                       "queue in the south-west corner",
                       f"queue {component.name} is {box[0] - core[0]:.2f} um "
                       f"from the west and {box[1] - core[1]:.2f} um from the "
                       f"south core edge")
        side = facing(component, master)
        verdict.expect(side == "north",
                       f"queue pins face north ({component.orient})",
                       f"queue pins face {side} "
                       f"(orientation {component.orient})")

    bases = [(component, master) for component, master in macros
             if master.name == args.basis_macro]
    if verdict.expect(len(bases) == 1, "one basis macro",
                      f"{len(bases)} basis macros found") and \
            bases[0][0].x is not None:
        component, master = bases[0]
        box = macro_boxes[component.name]
        verdict.expect(core[2] - box[2] <= args.flush_tolerance and
                       core[3] - box[3] <= args.flush_tolerance,
                       "basis flush with the north and east core edges",
                       f"basis {component.name} is {core[3] - box[3]:.2f} um "
                       f"from the north and {core[2] - box[2]:.2f} um from "
                       f"the east core edge")
        side = facing(component, master)
        verdict.expect(side == "south",
                       f"basis pins face south ({component.orient})",
                       f"basis pins face {side} "
                       f"(orientation {component.orient})")

    # Pin sides and layers
    signal_pins = [pin for pin in design.pins.values()
                   if pin.use not in ("POWER", "GROUND") and not pin.special]
    if not signal_pins:
        raise CheckError("the DEF has no signal pins")
    wrong_side = []
    unplaced_pins = []
    top_metal = []
    off_layer = []
    west_boxes = []
    for pin in signal_pins:
        boxes = pin.boxes()
        if not boxes:
            unplaced_pins.append(pin.name)
            continue
        if WEST.match(pin.name):
            wanted = "west"
        elif EAST.match(pin.name):
            wanted = "east"
        else:
            wanted = "north"
        for layer, x1, y1, x2, y2 in boxes:
            sides = set()
            if x1 <= die[0] + EDGE_EPSILON:
                sides.add("west")
            if x2 >= die[2] - EDGE_EPSILON:
                sides.add("east")
            if y2 >= die[3] - EDGE_EPSILON:
                sides.add("north")
            if y1 <= die[1] + EDGE_EPSILON:
                sides.add("south")
            if sides != {wanted}:
                wrong_side.append(f"{pin.name}@{'/'.join(sorted(sides)) or 'inside'}")
            if lef.layer_index(layer) > lef.layer_index(args.top_layer):
                top_metal.append(f"{pin.name}@{layer}")
            if wanted != "north" and layer != args.bus_layer:
                off_layer.append(f"{pin.name}@{layer}")
            if wanted == "west":
                west_boxes.append((y1, y2))
    verdict.expect(not unplaced_pins, f"{len(signal_pins)} signal pins placed",
                   f"pins without a placed shape: {examples(unplaced_pins)}")
    verdict.expect(not wrong_side, "every pin on its edge",
                   f"{len(wrong_side)} pins off their edge: "
                   f"{examples(wrong_side)}")
    verdict.expect(not top_metal, f"no pin above {args.top_layer}",
                   f"pins above {args.top_layer}: {examples(top_metal)}")
    verdict.expect(not off_layer, f"bus pins on {args.bus_layer}",
                   f"bus pins not on {args.bus_layer}: {examples(off_layer)}")

    # Supplies
    high_supply = [f"{pin.name}@{layer}" for pin in design.pins.values()
                   if pin not in signal_pins
                   for layer, *_ in pin.boxes()
                   if lef.layer_index(layer) > lef.layer_index(args.top_layer)]
    high_supply += [f"{net}@{layer}"
                    for net, layers in design.special_layers.items()
                    for layer in sorted(layers)
                    if layer in lef.routing_layers and
                    lef.layer_index(layer) > lef.layer_index(args.top_layer)]
    verdict.expect(not high_supply,
                   f"supply pins and wires stay at or below {args.top_layer}",
                   f"supply shapes above {args.top_layer}: "
                   f"{examples(high_supply)}")

    # Bus band
    if west_boxes:
        band = (min(low for low, _ in west_boxes),
                max(high for _, high in west_boxes))
        crossed = [name for name, box in macro_boxes.items()
                   if box[1] < band[1] and band[0] < box[3]]
        verdict.expect(not crossed,
                       f"bus band {band[0]:.2f} to {band[1]:.2f} um holds no "
                       f"macro",
                       f"bus band {band[0]:.2f} to {band[1]:.2f} um passes "
                       f"over {examples(crossed)}")
    else:
        verdict.fail("no west bus pins found")

    # Scan chains
    if args.scan:
        missing = []
        for index in range(args.chains):
            for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
                pin = design.pins.get(port)
                if pin is None:
                    missing.append(f"{port} (no pin)")
                    continue
                users = [connection for connection in
                         design.net_connections.get(pin.net, [])
                         if connection[0] != "PIN"]
                if not users:
                    missing.append(f"{port} (unconnected)")
        verdict.expect(not missing,
                       f"{args.chains} scan chains connected at both ends",
                       f"scan ports not stitched: {examples(missing)}")

    # Routing layers
    if args.routed and design.routed_nets == 0:
        verdict.fail("no routed signal net found in a layout given as routed")
    if design.routed_nets:
        limit = lef.layer_index(args.top_layer)
        high_nets = [f"{net}@{'/'.join(sorted(layers))}"
                     for net, layers in design.net_layers.items()
                     if any(layer in lef.routing_layers and
                            lef.layer_index(layer) > limit
                            for layer in layers)]
        verdict.expect(not high_nets,
                       f"{design.routed_nets} routed nets stay at or below "
                       f"{args.top_layer}",
                       f"{len(high_nets)} nets routed above {args.top_layer}: "
                       f"{examples(high_nets)}")

    return verdict.finish()


if __name__ == "__main__":
    run_main("floorplan", main)
