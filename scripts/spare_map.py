#!/usr/bin/env python3
# ==========================================================================
# spare_map.py   Spare cells of a placed block: map, counts and reach
# ==========================================================================

"""Reads the spare groups of a layout (cells named spare_gNNN_*) from its
DEF and the kit's LEF, and writes the spare map for the next metal-only fix:
one line per spare with its group, place, region and state (free, or used
once a fix has connected it). It checks that every group holds the base
types, that every free spare has its inputs on a tie net of its own group
and its outputs open, that no spare stands in the bus channel, and that
every standard cell lies within --max-distance um of a group with each base
type. Figures: counts and area by type and region, and the farthest cell
from each type."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, placed_box, read_def, read_lef,  # noqa: E402
                      run_main, transform_side, work_dir)

SPARE = re.compile(r"^spare_g(\d+)_(.+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_low_\d+$")

# Regions are named after the module that holds most registers near a group.
MODULES = [
    (re.compile(r"^g_lane\[(\d)\]\.u_lane\."), "lane {}"),
    (re.compile(r"^u_bank(\d)\."), "lane {}"),
    (re.compile(r"^u_refit\."), "refit"),
    (re.compile(r"^u_seq\."), "sequencer"),
    (re.compile(r"^u_ahb\."), "AHB"),
    (re.compile(r"^u_intake\."), "intake"),
    (re.compile(r"^u_residual\."), "residual"),
    (re.compile(r"^u_argmax\."), "argmax"),
    (re.compile(r"^u_link\."), "link"),
    (re.compile(r"^u_result\."), "result FIFO"),
]


def module_of(name):
    for pattern, label in MODULES:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    return None


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--types", nargs="+", required=True, metavar="MASTER",
                        help="masters that every group holds")
    parser.add_argument("--max-distance", type=float, default=100.0,
                        metavar="UM",
                        help="reach bound for cells outside the kept bands")
    parser.add_argument("--max-distance-kept", type=float, default=150.0,
                        metavar="UM",
                        help="reach bound for cells in the bus channel or "
                             "an SRAM pin band, where no group may stand")
    parser.add_argument("--pin-band", type=float, default=70.0, metavar="UM",
                        help="depth of the band beside an SRAM's pin side")
    parser.add_argument("--bus-prefix", nargs="+",
                        default=["cell_in_", "res_in_", "credit_out"],
                        help="west bus pins, whose span is the bus channel")
    parser.add_argument("--map", required=True, metavar="CSV",
                        help="spare map to write")
    parser.add_argument("--generator-note", default="scripts/spare_map.py",
                        help="generator named in the map's first line")
    parser.add_argument("--work", default="build/checks/spare_map")
    return parser.parse_args()


def main():
    args = parse_args()
    verdict = Verdict("spare_map")
    work_dir(args.work)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)

    # Cells and their centres
    def size(component):
        macro = lef.macros.get(component.master)
        if macro is None or macro.width is None:
            raise CheckError(f"master {component.master} of "
                             f"{component.name} is not in the LEF")
        return macro.width, macro.height

    def centre(component):
        width, height = size(component)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x + width / 2.0, component.y + height / 2.0

    spares = {}
    macro_boxes = []
    logic = []
    registers = []
    block_area = 0.0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if component.x is None:
            raise CheckError(f"{component.name} is not placed")
        if macro is None:
            raise CheckError(f"master {component.master} is not in the LEF")
        if macro.macro_class.startswith("BLOCK"):
            macro_boxes.append((component, macro))
            continue
        if component.master.startswith("sg13g2_fill") or \
                component.master.startswith("sg13g2_decap"):
            continue
        width, height = size(component)
        block_area += width * height
        found = SPARE.match(component.name)
        if found:
            spares[component.name] = (int(found.group(1)), component)
            continue
        x, y = centre(component)
        logic.append((x, y))
        module = module_of(component.name)
        if module is not None:
            registers.append((x, y, module))
    if not spares:
        verdict.fail("no spare cell (spare_gNNN_*) in the layout")
        return verdict.finish()

    # Connections by component
    pins_of = defaultdict(dict)
    for net, connections in design.net_connections.items():
        for component, pin in connections:
            if component != "PIN":
                pins_of[component][pin] = net

    # Groups
    groups = defaultdict(list)
    for name, (group, component) in spares.items():
        groups[group].append(component)
    centres = {}
    for group, members in groups.items():
        points = [centre(member) for member in members]
        centres[group] = (sum(p[0] for p in points) / len(points),
                          sum(p[1] for p in points) / len(points))

    # Regions from the registers within 40 um of each group's centre
    register_xy = numpy.array([(x, y) for x, y, _ in registers]) \
        if registers else numpy.zeros((0, 2))
    register_module = [module for _, _, module in registers]
    regions = {}
    for group, (cx, cy) in centres.items():
        label = "other"
        if len(register_xy):
            distance = numpy.hypot(register_xy[:, 0] - cx,
                                   register_xy[:, 1] - cy)
            for radius in (40.0, 80.0, 160.0):
                near = numpy.nonzero(distance <= radius)[0]
                if len(near):
                    label = Counter(register_module[i]
                                    for i in near).most_common(1)[0][0]
                    break
        regions[group] = label

    # States: a free spare has every input on a tie net of its own group and
    # no output connected; a spare with a connected output is used. A spare
    # with an open output and an input on any other net is half connected.
    states = {}
    faults = []
    for name, (group, component) in sorted(spares.items()):
        macro = lef.macros[component.master]
        connected = pins_of.get(name, {})
        inputs = [pin for pin, lpin in macro.signal_pins().items()
                  if lpin.direction == "INPUT"]
        outputs = [pin for pin, lpin in macro.signal_pins().items()
                   if lpin.direction == "OUTPUT"]

        def own_tie(net):
            found = TIE_NET.match(net or "")
            return found is not None and int(found.group(1)) == group

        if component.master == "sg13g2_tielo":
            free = own_tie(connected.get("L_LO"))
        elif component.master == "sg13g2_tiehi":
            free = "L_HI" not in connected
        else:
            unconnected = [pin for pin in inputs if pin not in connected]
            if unconnected:
                faults.append(f"{name} inputs {','.join(unconnected)} "
                              f"unconnected")
            open_outputs = all(pin not in connected for pin in outputs)
            tied = all(own_tie(connected.get(pin)) for pin in inputs)
            free = open_outputs and tied
            # A diode has no output: on a signal net it is used.
            if outputs and open_outputs and not tied and not unconnected:
                stray = [f"{pin}={connected[pin]}" for pin in inputs
                         if not own_tie(connected.get(pin))]
                faults.append(f"{name} has its output open and "
                              f"{', '.join(stray)} off its group's tie nets")
        states[name] = "free" if free else "used"
    verdict.expect(not faults,
                   "every spare is free (inputs on its group's tie nets, "
                   "outputs open) or used (output connected)",
                   f"{len(faults)} spares neither free nor used: "
                   f"{'; '.join(faults[:5])}")

    # Base types in every group
    missing = []
    for group, members in sorted(groups.items()):
        held = Counter(member.master for member in members)
        lacking = [master for master in args.types if held[master] == 0]
        if lacking:
            missing.append(f"g{group:03d} lacks {','.join(lacking)}")
    verdict.expect(not missing,
                   f"all {len(groups)} groups hold the {len(args.types)} "
                   f"base types",
                   f"{len(missing)} groups lack base types: "
                   f"{'; '.join(missing[:5])}")

    # Bus channel and SRAM pin bands
    low, high = math.inf, -math.inf
    for pin in design.pins.values():
        if any(pin.name.startswith(prefix) for prefix in args.bus_prefix):
            for _, x1, y1, x2, y2 in pin.boxes():
                low = min(low, y1)
                high = max(high, y2)
    if low == math.inf:
        raise CheckError("no bus pin found, so the bus channel is unknown")
    verdict.note(f"bus channel from y {low:.1f} to {high:.1f} um")
    bands = []
    for component, macro in macro_boxes:
        x0, y0, x1, y1 = placed_box(macro.width, macro.height, component.x,
                                    component.y, component.orient)
        side = transform_side(macro.pin_side(), component.orient)
        if side == "north":
            bands.append((x0, y1, x1, y1 + args.pin_band))
        elif side == "south":
            bands.append((x0, y0 - args.pin_band, x1, y0))
        elif side == "east":
            bands.append((x1, y0, x1 + args.pin_band, y1))
        else:
            bands.append((x0 - args.pin_band, y0, x0, y1))

    def kept(x, y):
        if low <= y <= high:
            return "bus channel"
        for x0, y0, x1, y1 in bands:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "SRAM pin band"
        return None

    inside = [name for name, (_, component) in spares.items()
              if kept(*centre(component))]
    verdict.expect(not inside,
                   f"no spare in the bus channel ({low:.1f} to {high:.1f} "
                   f"um) or in the {args.pin_band:.0f} um band beside the "
                   f"pins of {len(bands)} SRAMs",
                   f"{len(inside)} spares in a kept band: "
                   f"{', '.join(sorted(inside)[:5])}")

    # Reach: the farthest standard cell from a group that holds each type,
    # apart for the cells in the kept bands, where no group may stand. The
    # bounds hold the groups as placed; the reach of the spares still free
    # is given beside it, since a fix takes spares out of the map.
    if not logic:
        raise CheckError("the layout holds no standard cell but spares")
    cells = numpy.array(logic)
    classes = numpy.array([kept(x, y) or "elsewhere" for x, y in logic])
    labels = ("elsewhere", "bus channel", "SRAM pin band")
    chosen = {label: numpy.nonzero(classes == label)[0] for label in labels}

    def reach(points):
        nearest = numpy.full(len(cells), numpy.inf)
        for px, py in points:
            nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - px,
                                                         cells[:, 1] - py))
        return nearest

    reach_rows = []
    all_types = sorted({component.master for _, component in spares.values()})
    worst = {"elsewhere": 0.0, "kept": 0.0}
    exhausted = []
    for master in all_types:
        holders = [centres[group] for group, members in groups.items()
                   if any(member.master == master for member in members)]
        free_holders = [centres[group] for group, members in groups.items()
                        if any(member.master == master and
                               states[member.name] == "free"
                               for member in members)]
        nearest = reach(holders)
        row = [master, len(holders), len(free_holders)]
        where = ""
        for label in labels:
            index = chosen[label]
            farthest = float(nearest[index].max()) if len(index) else 0.0
            row.append(f"{farthest:.1f}")
            if label == "elsewhere" and len(index):
                at = cells[index[int(nearest[index].argmax())]]
                where = f"{at[0]:.0f},{at[1]:.0f}"
            if master in args.types:
                key = "elsewhere" if label == "elsewhere" else "kept"
                worst[key] = max(worst[key], farthest)
        row.append(where)
        key = master.replace("sg13g2_", "")
        if free_holders:
            free_nearest = reach(free_holders)[chosen["elsewhere"]]
            free_reach = float(free_nearest.max()) if len(free_nearest) else 0.0
            row.append(f"{free_reach:.1f}")
            verdict.figure(f"spare_reach_{key}_um", free_reach, 1)
        else:
            row.append("none free")
            if master in args.types:
                exhausted.append(master)
        reach_rows.append(row)
    counts = Counter(classes.tolist())
    verdict.table("farthest standard cell from a group with each type, in um "
                  "(cells: " + ", ".join(f"{counts[label]} {label}"
                                          for label in labels)
                  + "), and outside the bands from a free spare of the type",
                  ["type", "groups", "free_in", "elsewhere", "bus_channel",
                   "pin_band", "farthest_elsewhere_at_um", "free_elsewhere"],
                  reach_rows)
    verdict.figure("spare_reach_base_um", worst["elsewhere"], 1)
    verdict.figure("spare_reach_kept_um", worst["kept"], 1)
    verdict.expect(not exhausted, "every base type has a free spare left",
                   f"no free spare left of {', '.join(exhausted)}")
    verdict.expect(worst["elsewhere"] <= args.max_distance,
                   f"every standard cell outside the kept bands within "
                   f"{worst['elsewhere']:.1f} um of a group of each base "
                   f"type (at most {args.max_distance})",
                   f"a standard cell outside the kept bands is "
                   f"{worst['elsewhere']:.1f} um from the nearest group of a "
                   f"base type (at most {args.max_distance})")
    verdict.expect(worst["kept"] <= args.max_distance_kept,
                   f"every standard cell in a kept band within "
                   f"{worst['kept']:.1f} um of a group of each base type "
                   f"(at most {args.max_distance_kept})",
                   f"a standard cell in a kept band is {worst['kept']:.1f} "
                   f"um from the nearest group of a base type (at most "
                   f"{args.max_distance_kept})")

    # Counts and area
    by_type = Counter()
    area_by_type = Counter()
    by_region = Counter()
    spare_area = 0.0
    for name, (group, component) in spares.items():
        width, height = size(component)
        by_type[component.master] += 1
        area_by_type[component.master] += width * height
        by_region[regions[group]] += 1
        spare_area += width * height
    verdict.table("spares by type",
                  ["type", "cells", "area_um2", "used"],
                  [[master, by_type[master], f"{area_by_type[master]:.0f}",
                    sum(1 for n, (_, c) in spares.items()
                        if c.master == master and states[n] == "used")]
                   for master in sorted(by_type)])
    group_regions = Counter(regions.values())
    verdict.table("spares by region (the module with most registers "
                  "near the group)",
                  ["region", "groups", "cells"],
                  [[region, group_regions[region], by_region[region]]
                   for region in sorted(by_region)])
    logic_count = len(logic)
    verdict.figure("spare_groups", len(groups))
    verdict.figure("spare_cells", len(spares))
    verdict.figure("spare_used", sum(1 for s in states.values()
                                     if s == "used"))
    verdict.figure("spare_area_um2", spare_area, 0)
    verdict.figure("block_cells", logic_count + len(spares))
    verdict.figure("block_cell_area_um2", block_area, 0)
    verdict.note(f"{len(spares)} spares in {len(groups)} groups, "
                 f"{len(spares) / (logic_count + len(spares)) * 100:.2f} % "
                 f"of {logic_count + len(spares)} cells and "
                 f"{spare_area / block_area * 100:.2f} % of "
                 f"{block_area:.0f} um2 of standard-cell area")

    # Map
    with open(args.map, "w", newline="") as handle:
        handle.write(f"# spare map of {design.design}, written by "
                     f"{args.generator_note} from the layout's DEF\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "group_x_um", "group_y_um", "region",
                         "cell", "master", "x_um", "y_um", "state"])
        for name, (group, component) in sorted(
                spares.items(), key=lambda item: (item[1][0], item[0])):
            gx, gy = centres[group]
            writer.writerow([f"g{group:03d}", f"{gx:.1f}", f"{gy:.1f}",
                             regions[group], name, component.master,
                             f"{component.x:.2f}", f"{component.y:.2f}",
                             states[name]])
    verdict.note(f"spare map written to {args.map}")
    return verdict.finish()


if __name__ == "__main__":
    run_main("spare_map", main)
