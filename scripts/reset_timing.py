#!/usr/bin/env python3
# ==========================================================================
# reset_timing.py   Compute reset assertion timed to the SRAM pins
# ==========================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, corner_map, design_variables,
                      liberty_cells, marker_lines, parasitic_annotation,
                      read_liberty, run_main, run_tcl, work_dir)
from rowtiming import corner_voltage

CHECKS = {"max": "setup", "min": "hold"}
STORAGE = ("ff", "ff_bank", "latch", "latch_bank")


def arguments():
    parser = argparse.ArgumentParser(
        prog="reset_timing.py",
        description="Time the assertion of the compute reset from its "
                    "synchronizer through the clear arcs of the registers "
                    "to every SRAM input pin, setup and hold, one timer "
                    "session per corner with propagated clocks and "
                    "parasitics.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", metavar="DEF")
    source.add_argument("--odb", metavar="ODB")
    source.add_argument("--netlist", nargs="+", metavar="V",
                        help="read by the timer instead of a layout")
    parser.add_argument("--lef", nargs="*", default=[], metavar="LEF")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--liberty", action="append", required=True,
                        metavar="CORNER=LIB",
                        help="cell and macro Liberty, repeated per file")
    parser.add_argument("--sdc", action="append", required=True,
                        metavar="CORNER=SDC")
    parser.add_argument("--spef", action="append", required=True,
                        metavar="CORNER=SPEF")
    parser.add_argument("--start", nargs="+", default=["*reset_seen*/Q"],
                        metavar="PATTERN",
                        help="output of the reset synchronizer")
    parser.add_argument("--sram-cell", nargs="+", default=["RM_*"],
                        metavar="PATTERN", help="library cells of the SRAMs")
    parser.add_argument("--sram-pin", nargs="+", default=["*/A_*"],
                        metavar="PATTERN",
                        help="SRAM pins, of which the inputs are timed")
    parser.add_argument("--exclude-pin", nargs="*", default=["*/A_CLK"],
                        metavar="PATTERN")
    parser.add_argument("--macros", type=int, default=6,
                        help="SRAM instances whose pins must be found")
    parser.add_argument("--show", type=int, default=5,
                        help="worst SRAM pins listed for each check")
    parser.add_argument("--timer", default="openroad", metavar="CMD")
    parser.add_argument("--work", default="build/checks/reset_timing",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=1800, metavar="S")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Clear pins from Liberty
# --------------------------------------------------------------------------

def clear_pins(paths):
    pins = set()
    for path in paths:
        library = read_liberty(path)
        for name, cell in liberty_cells(library).items():
            for group in cell.groups:
                if group.kind not in STORAGE:
                    continue
                for key in ("clear", "preset"):
                    expression = group.get(key) or ""
                    for pin in re.findall(r"[A-Za-z_]\w*", expression):
                        pins.add(f"{name}/{pin}")
    return sorted(pins)


# --------------------------------------------------------------------------
# Report of one session
# --------------------------------------------------------------------------

class Path:
    def __init__(self, words, corner):
        if len(words) != 5:
            raise CheckError(f"{corner}: cannot read the line PATH "
                             f"{' '.join(words)}")
        self.delay, slack, self.start, self.clear, self.end = words
        try:
            self.slack = float(slack)
        except ValueError:
            self.slack = math.nan
        if self.delay not in CHECKS or not math.isfinite(self.slack):
            raise CheckError(f"{corner}: cannot read the line PATH "
                             f"{' '.join(words)}")


def one_count(output, tag, corner, key=None):
    rows = [row for row in marker_lines(output, tag)
            if key is None or (row and row[0] == key)]
    label = f"{tag} {key}" if key else tag
    if len(rows) != 1:
        raise CheckError(f"{corner}: the timer printed {len(rows)} {label} "
                         f"lines, expected one")
    value = rows[0][-1]
    if len(rows[0]) != (2 if key else 1) or not value.isdigit():
        raise CheckError(f"{corner}: cannot read the line {label} "
                         f"{' '.join(rows[0])}")
    return int(value)


def read_run(output, corner):
    run = {"clocks": [], "macros": {}, "paths": {}}
    for row in marker_lines(output, "CLOCK"):
        if len(row) != 2 or row[1] not in ("0", "1"):
            raise CheckError(f"{corner}: cannot read the clock line "
                             f"{' '.join(row)}")
        run["clocks"].append((row[0], row[1] == "1"))
    if not run["clocks"]:
        raise CheckError(f"{corner}: the timer printed no CLOCK line")
    run["starts"] = one_count(output, "STARTS", corner)
    run["start_names"] = [" ".join(row)
                          for row in marker_lines(output, "START")]
    if len(run["start_names"]) != run["starts"]:
        raise CheckError(f"{corner}: the timer announced {run['starts']} "
                         f"start pins and printed "
                         f"{len(run['start_names'])}")
    run["clears"] = one_count(output, "CLEARS", corner)
    run["ends"] = one_count(output, "ENDS", corner)
    for row in marker_lines(output, "MACRO"):
        if len(row) != 2 or not row[1].isdigit():
            raise CheckError(f"{corner}: cannot read the macro line "
                             f"{' '.join(row)}")
        run["macros"][row[0]] = int(row[1])
    if sum(run["macros"].values()) != run["ends"]:
        raise CheckError(f"{corner}: the macro lines add up to "
                         f"{sum(run['macros'].values())} pins, not "
                         f"{run['ends']}")
    found = [Path(row, corner) for row in marker_lines(output, "PATH")]
    for delay in CHECKS:
        count = one_count(output, "PATHS", corner, delay)
        paths = [path for path in found if path.delay == delay]
        if len(paths) != count:
            raise CheckError(f"{corner}: the timer announced {count} {delay} "
                             f"paths and printed {len(paths)}")
        run["paths"][delay] = sorted(paths, key=lambda path: path.slack)
    return run


def macro_of(pin):
    return pin.rsplit("/", 1)[0]


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def main():
    args = arguments()
    verdict = Verdict("reset_timing")
    work = work_dir(args.work)
    libraries = corner_map(args.liberty, "--liberty")
    sdcs = corner_map(args.sdc, "--sdc")
    spefs = corner_map(args.spef, "--spef")
    for corner in args.corner:
        for option, table in (("--liberty", libraries), ("--sdc", sdcs),
                              ("--spef", spefs)):
            if corner not in table:
                raise CheckError(f"corner {corner} has no {option}")
        for option, table in (("--sdc", sdcs), ("--spef", spefs)):
            if len(table[corner]) != 1:
                raise CheckError(f"corner {corner} is given {option} "
                                 f"{len(table[corner])} times")
        corner_voltage(corner, libraries[corner])

    summary = []
    for corner in args.corner:
        session = argparse.Namespace(**vars(args))
        session.liberty = libraries[corner]
        session.sdc = sdcs[corner][0]
        session.spef = spefs[corner][0]
        variables = design_variables(session)
        variables.update(start_pins=args.start, macro_cells=args.sram_cell,
                         end_pins=args.sram_pin,
                         excluded_pins=args.exclude_pin,
                         clear_pins=clear_pins(libraries[corner]))
        output = run_tcl(args.timer, work, f"reset_timing_{corner}",
                         variables, "reset_timing.tcl", args.timeout)
        parasitic_annotation(output, f"{corner} run")
        run = read_run(output, corner)

        # Clocks and pins
        for clock, propagated in run["clocks"]:
            verdict.expect(propagated, f"{corner}: {clock} is propagated",
                           f"{corner}: {clock} is an ideal clock")
        verdict.expect(run["starts"] > 0,
                       f"{corner}: paths start at "
                       f"{', '.join(run['start_names'])}",
                       f"{corner}: no pin matches {' '.join(args.start)}")
        verdict.expect(run["clears"] > 0,
                       f"{corner}: {run['clears']} register clear and preset "
                       f"pins",
                       f"{corner}: no register clear or preset pin found")
        verdict.expect(len(run["macros"]) == args.macros,
                       f"{corner}: {run['ends']} input pins on "
                       f"{len(run['macros'])} SRAMs",
                       f"{corner}: {len(run['macros'])} instances of "
                       f"{' '.join(args.sram_cell)} have input pins matching "
                       f"{' '.join(args.sram_pin)}, expected {args.macros}")

        # Worst path of each check
        for delay, check in CHECKS.items():
            paths = run["paths"][delay]
            if not paths:
                verdict.fail(f"{corner}: no {check} path from "
                             f"{' '.join(args.start)} through a clear pin to "
                             f"an SRAM input")
                summary.append([corner, check, "none", 0, "", "", ""])
                continue
            worst = paths[0]
            verdict.figure(f"reset_{check}_slack_{corner}_ns", worst.slack)
            reached = Counter(macro_of(path.end) for path in paths)
            listed = ", ".join(f"{macro} {count}"
                               for macro, count in sorted(reached.items()))
            verdict.note(f"{corner} {check}: {len(paths)} SRAM pins reached "
                         f"({listed})")
            for path in paths[:args.show]:
                print(f"     {corner:4s} {check:5s} {path.slack:8.3f} ns  "
                      f"{path.end} through {path.clear}")
            unclear = [path.end for path in paths if path.clear == "none"]
            if unclear:
                verdict.fail(f"{corner}: {check} paths to "
                             f"{', '.join(unclear[:5])} pass no clear pin")
            negative = [path for path in paths if path.slack < 0.0]
            message = (f"{corner} {check} slack {worst.slack:.3f} ns from "
                       f"{worst.start} through {worst.clear} to {worst.end}")
            if len(negative) > 1:
                message += f" ({len(negative)} SRAM pins below zero)"
            verdict.expect(worst.slack >= 0.0, message, message)
            summary.append([corner, check, f"{worst.slack:.3f}", len(paths),
                            worst.start, worst.clear, worst.end])

    verdict.table("worst reset assertion paths",
                  ["corner", "check", "slack_ns", "pins", "startpoint",
                   "clear_pin", "endpoint"], summary)
    return verdict.finish()


if __name__ == "__main__":
    run_main("reset_timing", main)
