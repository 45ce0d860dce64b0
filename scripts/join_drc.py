#!/usr/bin/env python3
# ==========================================================================
# join_drc.py   Kit DRC across the joins of abutted blocks
# ==========================================================================

import argparse
import fnmatch
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, need_file, run_main, work_dir

EPSILON = 0.0005
KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                        "libs.tech", "klayout", "tech", "drc", "run_drc.py")


def arguments():
    parser = argparse.ArgumentParser(
        prog="join_drc.py",
        description="Run the kit's DRC deck on full-height windows across "
                    "each join of the abutted blocks of a row and across "
                    "its two ends, and fail on any marker.")
    parser.add_argument("--gds", required=True, help="merged row layout")
    parser.add_argument("--top", help="row cell in the GDS")
    parser.add_argument("--block", required=True,
                        help="cell of the abutted blocks")
    parser.add_argument("--deck", default=KIT_DECK,
                        help="the kit's DRC runner (run_drc.py)")
    parser.add_argument("--mp", type=int, default=4,
                        help="deck processes, one thread each")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="least distance from a join that is checked, um")
    parser.add_argument("--guard", type=float, default=20.0,
                        help="margin at a window's cut edges whose markers "
                             "are left out, um")
    parser.add_argument("--column-layer", default="126/0",
                        help="layer/datatype of the blocks' supply columns")
    parser.add_argument("--black-box", nargs="*", default=["RM_IHPSG13_*"],
                        metavar="PATTERN",
                        help="kit macros whose own markers are left out")
    parser.add_argument("--timeout", type=int, default=7200,
                        help="seconds the deck may take")
    parser.add_argument("--work", required=True, help="working folder")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Row geometry
# --------------------------------------------------------------------------

def read_row(kdb, path, top_name, block_name):
    layout = kdb.Layout()
    try:
        layout.read(need_file(path, "GDS"))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"name the row with --top, {path} has "
                             f"{len(tops)} top cells")
        top = tops[0]
    block = layout.cell(block_name)
    if block is None:
        raise CheckError(f"{path} has no cell {block_name}")
    return layout, top, block


def block_places(layout, top, block):
    places = []
    for instance in top.each_inst():
        if instance.cell_index != block.cell_index():
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            places.append((block.bbox().transformed(trans), trans))
    places.sort(key=lambda place: place[0].left)
    if len(places) < 2:
        raise CheckError(f"{top.name} holds {len(places)} instances of "
                         f"{block.name}, so it has no join")
    return places


def supply_columns(kdb, layout, block, layer_text):
    found = re.match(r"^(\d+)/(\d+)$", layer_text)
    if not found:
        raise CheckError(f"--column-layer wants LAYER/DATATYPE, got "
                         f"{layer_text}")
    index = layout.find_layer(int(found.group(1)), int(found.group(2)))
    if index is None:
        raise CheckError(f"the GDS has no layer {layer_text}")
    height = block.bbox().height()
    region = kdb.Region(block.begin_shapes_rec(index)).merged()
    columns = [polygon.bbox() for polygon in region.each()
               if polygon.bbox().height() >= 0.9 * height]
    if len(columns) < 4:
        raise CheckError(f"{block.name} has {len(columns)} full-height "
                         f"columns on {layer_text}, fewer than two a side")
    return columns


# Each window must hold the two supply columns nearest to the block's edge,
# because a window that cuts a block off its grid splits its wells into
# nets of their own, and the deck then applies the spacing rule of
# different nets (NW.b1) to wells of one supply.
def window_sides(places, columns, layout, minimum):
    sides = []
    for box, trans in places:
        edges = sorted((column.transformed(trans) for column in columns),
                       key=lambda column: column.left)
        west = edges[1].right - box.left
        east = box.right - edges[-2].left
        sides.append((max(minimum, west * layout.dbu + 1.0),
                      max(minimum, east * layout.dbu + 1.0)))
    return sides


class Window:
    def __init__(self, name, left, right, cut_left, cut_right, anchors):
        self.name = name
        self.left = left
        self.right = right
        self.cut_left = cut_left
        self.cut_right = cut_right
        self.anchors = anchors
        self.markers = {}
        self.cut = {}
        self.kit = {}


def row_windows(places, sides, die, dbu, guard):
    boxes = [(box.left * dbu, box.right * dbu) for box, _ in places]
    windows = [Window("west end", die[0], boxes[0][0] + sides[0][0],
                      False, True, [("the west block edge", boxes[0][0])])]
    for index in range(len(boxes) - 1):
        joint = boxes[index][1]
        if abs(boxes[index + 1][0] - joint) > EPSILON:
            raise CheckError(f"blocks {index} and {index + 1} do not abut "
                             f"({joint:.3f} and {boxes[index + 1][0]:.3f} um)")
        windows.append(Window(f"join {index + 1}", joint - sides[index][1],
                              joint + sides[index + 1][0], True, True,
                              [(f"join {index + 1}", joint)]))
    windows.append(Window("east end", boxes[-1][1] - sides[-1][1], die[2],
                          True, False,
                          [("the east block edge", boxes[-1][1])]))

    # Windows that come near each other are checked as one.
    merged = [windows[0]]
    for window in windows[1:]:
        last = merged[-1]
        if window.left < last.right + 2 * guard:
            last.name = f"{last.name} and {window.name}"
            last.right = max(last.right, window.right)
            last.cut_right = window.cut_right
            last.anchors += window.anchors
        else:
            merged.append(window)
    return merged


def write_windows(kdb, layout, top, windows, die, path):
    boxes = [kdb.DBox(window.left, die[1], window.right, die[3])
             for window in windows]
    clips = layout.multi_clip(top, boxes)
    holder = layout.create_cell(f"{top.name}_joins")
    for clip in clips:
        holder.insert(kdb.DCellInstArray(clip.cell_index(), kdb.DTrans()))
    options = kdb.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    layout.write(path, options)
    return holder.name


# --------------------------------------------------------------------------
# Deck
# --------------------------------------------------------------------------

def run_deck(deck, layout_path, top_name, run_dir, processes, timeout, log):
    need_file(deck, "DRC deck")
    if os.path.isdir(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(run_dir)

    # The extra rules and density stay off, as at the row's sign-off. Each
    # process gets one thread, so the run holds to --mp cores.
    command = [sys.executable, deck, f"--path={layout_path}",
               f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={processes}", "--density_thr=1", "--no_density",
               "--disable_extra_rules"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle,
                                   stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the deck timed out after {timeout} s "
                             f"(log {log})")
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        text = handle.read()

    # The runner drops a table that crashes and merges the others, so its
    # exit status alone does not prove that every table ran.
    if "generated an exception" in text or "Traceback" in text:
        raise CheckError(f"a table of the deck failed (log {log})")
    if status == 0 and "No DRC violations detected" in text:
        pass
    elif status == 1 and "Violations were detected" in text:
        pass
    else:
        raise CheckError(f"the deck ended with status {status} and without "
                         f"its verdict (log {log})")
    reports = [name for name in os.listdir(run_dir)
               if name.endswith(".lyrdb")]
    if len(reports) != 1:
        raise CheckError(f"the deck left {len(reports)} reports in {run_dir}, "
                         f"expected one")
    return os.path.join(run_dir, reports[0]), seconds


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# In a hierarchical run the deck reports a marker once in the cell that
# holds it, with one example placement. Every placement is taken from the
# windows' own layout instead, so that each marker is counted and placed
# wherever its cell stands.
class Placements:
    def __init__(self, kdb, path, top_name):
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} has no cell {top_name}")
        self.identity = kdb.ICplxTrans()
        self.known = {}

    def of(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            return None
        return self.transforms(cell.cell_index())

    def transforms(self, index):
        if index not in self.known:
            if index == self.top.cell_index():
                self.known[index] = [self.identity]
            else:
                found = []
                for parent in self.layout.cell(index).each_parent_inst():
                    outer = self.transforms(parent.parent_cell_index())
                    for trans in parent.child_inst().cell_inst.each_cplx_trans():
                        found += [above * trans for above in outer]
                self.known[index] = found
        return self.known[index]


def read_report(kdb, path, black_box, placements):
    import klayout.rdb as krdb
    database = krdb.ReportDatabase("joins")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    rules = {category.rdb_id(): category.name()
             for category in database.each_category()}
    if not rules:
        raise CheckError(f"{path} lists no rule, so the deck checked nothing")

    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    dbu = placements.layout.dbu
    examples = {}
    in_kit = {}

    def example(cell_id):
        if cell_id not in examples:
            references = list(cells[cell_id].each_reference())
            if not references:
                examples[cell_id] = [kdb.DCplxTrans()]
            else:
                examples[cell_id] = [
                    outer * reference.trans
                    for reference in references
                    for outer in example(reference.parent_cell_id)]
        return examples[cell_id]

    def kit_cell(cell_id):
        if cell_id not in in_kit:
            cell = cells[cell_id]
            base = cell.name().split("$")[0]
            references = list(cell.each_reference())
            in_kit[cell_id] = (
                any(fnmatch.fnmatchcase(base, pattern)
                    for pattern in black_box)
                or (bool(references)
                    and all(kit_cell(reference.parent_cell_id)
                            for reference in references)))
        return in_kit[cell_id]

    markers = []
    guessed = 0
    for item in database.each_item():
        rule = rules.get(item.category_id(), "?").strip("'")
        kit = kit_cell(item.cell_id())
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_path():
                boxes.append(value.path().bbox())
            elif value.is_text():
                boxes.append(value.text().bbox())
        if not boxes:
            markers.append((rule, None, kit))
            continue
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        cell = cells[item.cell_id()]
        transforms = None if cell.variant() else placements.of(cell.name())
        if transforms:
            local = box.to_itype(dbu)
            for trans in transforms:
                markers.append((rule, local.transformed(trans).to_dtype(dbu),
                                kit))
        else:
            guessed += 1
            for trans in example(item.cell_id()):
                markers.append((rule, box.transformed(trans), kit))
    return markers, len(rules), guessed


def sort_markers(markers, windows, guard):
    unplaced = {}
    for rule, box, kit in markers:
        if box is None:
            unplaced[rule] = unplaced.get(rule, 0) + 1
            continue
        centre = box.center().x
        window = next((window for window in windows
                       if window.left - EPSILON <= centre
                       <= window.right + EPSILON), None)
        if window is None:
            unplaced[rule] = unplaced.get(rule, 0) + 1
            continue
        near_cut = ((window.cut_left and box.left < window.left + guard)
                    or (window.cut_right and box.right > window.right - guard))
        if near_cut:
            window.cut[rule] = window.cut.get(rule, 0) + 1
        elif kit:
            window.kit[rule] = window.kit.get(rule, 0) + 1
        else:
            window.markers.setdefault(rule, []).append(box)
    return unplaced


def where(window, box):
    x = box.center().x
    y = box.center().y
    name, anchor = min(window.anchors, key=lambda item: abs(item[1] - x))
    offset = x - anchor
    side = "east" if offset >= 0 else "west"
    return f"({x:.2f}, {y:.2f}) um, {abs(offset):.2f} um {side} of {name}"


def tally(counts):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    args = arguments()
    verdict = Verdict("join_drc")
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout Python module is not installed")
    work = work_dir(args.work)
    if args.mp < 1:
        raise CheckError("--mp must be at least 1")

    # Windows
    layout, top, block = read_row(kdb, args.gds, args.top, args.block)
    places = block_places(layout, top, block)
    columns = supply_columns(kdb, layout, block, args.column_layer)
    sides = window_sides(places, columns, layout, args.reach + args.guard)
    box = top.dbbox()
    die = (box.left, box.bottom, box.right, box.top)
    windows = row_windows(places, sides, die, layout.dbu, args.guard)
    for window in windows:
        verdict.note(f"{window.name}: window {window.left:.2f} to "
                     f"{window.right:.2f} um by {die[1]:.2f} to "
                     f"{die[3]:.2f} um")
    clip_path = os.path.join(work, "joins.gds")
    clip_top = write_windows(kdb, layout, top, windows, die, clip_path)
    del layout

    # Deck run
    report, seconds = run_deck(args.deck, os.path.abspath(clip_path),
                               clip_top, os.path.join(work, "deck"),
                               args.mp, args.timeout,
                               os.path.join(work, "deck.log"))
    verdict.note(f"the deck took {seconds:.0f} s on {args.mp} processes, "
                 f"report {report}")
    verdict.figure("join_drc_seconds", round(seconds))

    # Markers
    placements = Placements(kdb, clip_path, clip_top)
    markers, rules, guessed = read_report(kdb, report, args.black_box,
                                          placements)
    verdict.note(f"{rules} rules in the report, {len(markers)} markers")
    if guessed:
        verdict.note(f"{guessed} markers lie in cells that the windows' "
                     f"layout does not hold as such, and stand only at the "
                     f"deck's example placement")
    unplaced = sort_markers(markers, windows, args.guard)
    if unplaced:
        verdict.fail(f"markers outside every window or without a place: "
                     f"{tally(unplaced)}")

    total = 0
    with open(os.path.join(work, "markers.txt"), "w") as listing:
        for window in windows:
            if window.cut:
                verdict.note(f"{window.name}: {sum(window.cut.values())} "
                             f"markers within {args.guard:g} um of a cut "
                             f"edge left out ({tally(window.cut)})")
            if window.kit:
                verdict.note(f"{window.name}: {sum(window.kit.values())} "
                             f"markers inside the kit's macros left out "
                             f"({tally(window.kit)})")
            if not window.markers:
                verdict.ok(f"{window.name}: no marker")
                continue
            for rule, boxes in sorted(window.markers.items()):
                total += len(boxes)
                boxes.sort(key=lambda item: (item.left, item.bottom))
                places_text = "; ".join(where(window, item)
                                        for item in boxes[:3])
                verdict.fail(f"{window.name}: {rule} {len(boxes)} markers, "
                             f"at {places_text}")
                for item in boxes:
                    listing.write(f"{window.name.replace(' ', '_')} {rule} "
                                  f"{item.left:.3f} {item.bottom:.3f} "
                                  f"{item.right:.3f} {item.top:.3f}\n")
    verdict.figure("join_drc_markers", total)
    return verdict.finish()


if __name__ == "__main__":
    run_main("join_drc", main)
