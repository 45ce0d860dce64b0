#!/usr/bin/env python3
# ==========================================================================
# antenna_gds.py   Antenna ratios of a merged GDS, macros included
# ==========================================================================

"""Run a strict copy of the kit's antenna deck on a merged GDS and fail on
every gate whose cumulative metal ratio exceeds the limit.

The router and the sign-off's antenna check judge a macro through its
abstract alone. On the merged GDS, with the metal and gates inside the
SRAMs and the abutted blocks, the kit's antenna.drc counts a net as
protected when any diffusion is joined to it at some layer, and so passes a
gate whose lower layers carry long wires that a driver joins only through
a higher metal. The copy that this check writes counts a driver or diode on
a layer only where the metal up to that layer joins it:

* the net-wide diode flag is held at 0, so the limit of the unprotected
  rule (Ant.b, Ant.d) applies to every gate;
* each layer's ratio is 0 where the net, as far as that layer joins it,
  holds more than 0.16 um2 of diffusion, and is counted in full otherwise.

Markers of the cumulative metal rule whose ratio lies above the limit but
no higher than --stand are listed and stand; any higher one fails, as does
a marker of any other rule. The copy is written into the working folder
from the kit's deck at every run; the kit's file is not changed.
"""

import argparse
import collections
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, need_file, run_main, run_tool, work_dir

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                        "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "antenna.drc")

# Each edit of the kit's deck: pattern, replacement, and how often the
# pattern must occur there. A deck in which one of them does not occur
# that often is not the deck that this check was written for.
DECK_EDITS = [
    # The net-wide diode flag is always 0.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # The diffusion joins each layer's evaluation ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and a layer's ratio is 0 where diffusion is joined up to it.
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    # The deck's own folder, for its rule values.
    (r"^ *script_dir = .*$", None, 1),
]

# The property of each cumulative rule's marker that holds its ratio.
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
METAL_ORDER = list(METAL_SUMS)


def arguments():
    parser = argparse.ArgumentParser(
        prog="antenna_gds.py",
        description="Run a strict copy of the kit's antenna deck on a "
                    "merged GDS and fail on gates over the limit.")
    parser.add_argument("--gds", required=True, help="merged layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--deck", default=KIT_DECK,
                        help="the kit's antenna deck (antenna.drc)")
    parser.add_argument("--klayout", default="klayout",
                        help="KLayout command")
    parser.add_argument("--threads", type=int, default=4,
                        help="threads of the deck's tiling")
    parser.add_argument("--limit", type=float, default=200.0,
                        help="ratio limit of cumulative metal over gate "
                             "area, as the technology LEF gives it")
    parser.add_argument("--stand", type=float, default=220.0,
                        help="highest ratio above the limit that stands")
    parser.add_argument("--timeout", type=int, default=7200,
                        help="seconds the deck may take")
    parser.add_argument("--work", required=True, help="working folder")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Deck
# --------------------------------------------------------------------------

def strict_deck(kit_deck, path):
    need_file(kit_deck, "antenna deck")
    with open(kit_deck) as handle:
        text = handle.read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    for pattern, replacement, count in DECK_EDITS:
        found = len(re.findall(pattern, text, flags=re.MULTILINE))
        if found != count:
            raise CheckError(
                f"the antenna deck {kit_deck} has {found} matches of "
                f"/{pattern}/, not {count}: it is not the deck that this "
                f"check edits")
        if replacement is None:
            replacement = f"script_dir = '{deck_dir}'"
        text = re.sub(pattern, lambda match: replacement, text,
                      flags=re.MULTILINE)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def deck_limit(kit_deck):
    """The deck's own limit of the unprotected cumulative metal rule."""
    path = os.path.join(os.path.dirname(os.path.abspath(kit_deck)),
                        "sg13g2_tech_default.json")
    need_file(path, "rule values of the antenna deck")
    with open(path) as handle:
        found = re.search(r'"Ant_b"\s*:\s*([\d.]+)', handle.read())
    if not found:
        raise CheckError(f"{path} gives no Ant_b")
    return float(found.group(1))


def run_deck(args, deck, report, log):
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    output = run_tool(command, log, args.timeout)
    if "Executing rule Ant.i" not in output:
        raise CheckError(f"the deck ended without its last rule (log {log})")
    need_file(report, "antenna report")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

Marker = collections.namedtuple("Marker", "rule layer ratio x y")


def polygon_centre(text):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
    if not points:
        raise CheckError(f"marker shape not understood: {text}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path} has no items section")
    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise CheckError(f"{path}: a marker without a rule")
        values = [value.text or "" for value in item.iter("value")]
        shape = [value for value in values
                 if re.match(r"(polygon|box|edge|path):", value)]
        if not shape:
            raise CheckError(f"{path}: a {category} marker without a shape")
        x, y = polygon_centre(shape[0])
        properties = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                properties[found.group(1)] = float(found.group(2))
        rule, _, layer = category.partition("_")
        ratio = None
        if rule in ("Ant.b", "Ant.d"):
            sums = METAL_SUMS if rule == "Ant.b" else VIA_SUMS
            if layer not in sums:
                raise CheckError(f"{path}: unknown layer in rule {category}")
            if sums[layer] not in properties:
                raise CheckError(f"{path}: a {category} marker without "
                                 f"its ratio {sums[layer]}")
            ratio = properties[sums[layer]]
        markers.append(Marker(rule, layer, ratio, x, y))
    return markers


# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------

def child_places(path, top_name):
    """Boxes of the top cell's direct instances, in um, each named by its
    cell and the lower left corner of its box."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    places = []
    for instance in top.each_inst():
        box = instance.dbbox()
        name = layout.cell(instance.cell_index).name
        places.append((box.left, box.bottom, box.right, box.top,
                       f"{name}@{box.left:.0f},{box.bottom:.0f}"))
    return places


def place_of(places, x, y):
    """The cell of the smallest direct instance that holds the point."""
    holders = [((right - left) * (top - bottom), name)
               for left, bottom, right, top, name in places
               if left <= x <= right and bottom <= y <= top]
    return min(holders)[1] if holders else "top level"


def main():
    args = arguments()
    verdict = Verdict("antenna_gds")
    work = work_dir(args.work)
    need_file(args.gds, "GDS")
    if shutil.which(args.klayout) is None:
        raise CheckError(f"tool not found: {args.klayout}")
    deck = strict_deck(args.deck, os.path.join(work, "strict_antenna.drc"))
    rule_limit = deck_limit(args.deck)
    if abs(rule_limit - args.limit) > 1e-9:
        raise CheckError(f"the deck's Ant.b limit is {rule_limit:g}, not "
                         f"the {args.limit:g} given")
    report = os.path.join(work, "antenna.lyrdb")
    run_deck(args, deck, report, os.path.join(work, "deck.log"))
    markers = read_report(report)
    verdict.note(f"{len(markers)} markers in {report}")

    # Gates of the cumulative rules, by marker place: the first metal layer
    # whose sum passes the limit, with that sum, the highest metal sum, and
    # the highest via sum.
    gates = collections.OrderedDict()
    others = []
    for marker in markers:
        if marker.ratio is None:
            others.append(marker)
            continue
        key = (round(marker.x, 3), round(marker.y, 3))
        gate = gates.setdefault(key, {"first": None, "worst": 0.0, "via": None})
        if marker.rule == "Ant.b":
            first = gate["first"]
            if first is None or METAL_ORDER.index(marker.layer) < METAL_ORDER.index(first[0]):
                gate["first"] = (marker.layer, marker.ratio)
            gate["worst"] = max(gate["worst"], marker.ratio)
        elif gate["via"] is None or marker.ratio > gate["via"][1]:
            gate["via"] = (marker.layer, marker.ratio)

    places = child_places(args.gds, args.top) if gates else []
    rows = []
    failing = 0
    for (x, y), gate in gates.items():
        fails = gate["worst"] > args.stand or gate["via"] is not None
        failing += fails
        layer, ratio = gate["first"] or ("-", 0.0)
        via = gate["via"]
        rows.append([f"{x:.2f}", f"{y:.2f}", place_of(places, x, y), layer,
                     f"{ratio:.1f}", f"{gate['worst']:.1f}",
                     f"{via[0]} {via[1]:.1f}" if via else "-",
                     "fails" if fails else "stands"])
    rows.sort(key=lambda row: -float(row[5]))
    standing = len(rows) - failing
    if rows:
        verdict.table(f"{len(rows)} gates over a limit, worst first "
                      f"(metal {args.limit:g}, via rule of the deck)",
                      ["x_um", "y_um", "in", "first_layer", "ratio_there",
                       "worst_ratio", "via", "verdict"], rows[:60])
    verdict.figure("antenna_gates_over_limit", len(rows))
    verdict.figure("antenna_gates_standing", standing)
    verdict.figure("antenna_worst_ratio",
                   max([float(row[5]) for row in rows], default=0.0), 1)
    verdict.expect(failing == 0,
                   f"no gate over {args.stand:g} ({standing} between "
                   f"{args.limit:g} and {args.stand:g})",
                   f"{failing} gates over {args.stand:g} or over the via "
                   f"limit")
    counts = collections.Counter(marker.rule + (f"_{marker.layer}" if marker.layer else "")
                                 for marker in others)
    verdict.expect(not others, "no marker of another antenna rule",
                   f"{len(others)} markers of other rules: "
                   + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
    return verdict.finish()


if __name__ == "__main__":
    run_main("antenna_gds", main)
