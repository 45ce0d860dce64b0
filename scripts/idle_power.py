#!/usr/bin/env python3
# ==========================================================================
# idle_power.py   Idle against load standard-cell power
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, absolute, add_design_arguments,
                      design_variables, need_file, parasitic_annotation,
                      run_main, run_tcl, work_dir)

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def arguments():
    parser = argparse.ArgumentParser(
        prog="idle_power.py",
        description="Report standard-cell power, macros excluded, for a "
                    "load and an idle activity window, and hold their "
                    "ratio.")
    add_design_arguments(parser)
    parser.add_argument("--load", required=True, metavar="VCD|SAIF",
                        help="activity of the sustained workload")
    parser.add_argument("--idle", required=True, metavar="VCD|SAIF",
                        help="activity with clocks running and no work")
    parser.add_argument("--scope", required=True,
                        help="instance path of the block in the activity "
                             "files, such as omp_power_tb/dut")
    parser.add_argument("--macro-cell", default="RM_*", metavar="PATTERN")
    parser.add_argument("--macro-count", type=int, default=6,
                        help="macro instances that must be found")
    parser.add_argument("--max-ratio", type=float, default=15.0,
                        metavar="PCT")
    parser.add_argument("--min-annotated", type=float, default=90.0,
                        metavar="PCT",
                        help="share of pins that the activity must cover")
    parser.add_argument("--timer", default="openroad", metavar="CMD")
    parser.add_argument("--work", default="build/checks/idle_power",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S")
    return parser.parse_args()


def read_report(output, label):
    groups = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in GROUPS and \
                all(re.fullmatch(NUMBER, word) for word in words[1:5]):
            groups[words[0]] = float(words[4])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"the {label} power report lacks "
                         f"{', '.join(missing)}")
    annotated = unannotated = None
    for line in output.splitlines():
        found = re.match(r"^Annotated (\d+) pin activities", line)
        if found:
            annotated = int(found.group(1))
        words = line.split()
        if len(words) == 2 and words[0] == "unannotated" and \
                re.fullmatch(r"\d+", words[1]):
            unannotated = int(words[1])
    if annotated is None or unannotated is None:
        raise CheckError(f"the {label} run gives no activity annotation "
                         f"summary")
    counts = [line.split()[1] for line in output.splitlines()
              if line.startswith("MACRO_COUNT ")]
    if not counts:
        raise CheckError(f"the {label} run did not count the macros")
    macro_total = 0.0
    for line in output.splitlines():
        words = line.split()
        if len(words) == 5 and all(re.fullmatch(NUMBER, word)
                                   for word in words[:4]):
            macro_total += float(words[3])
    return groups, annotated, unannotated, int(counts[0]), macro_total


def main():
    args = arguments()
    verdict = Verdict("idle_power")
    work = work_dir(args.work)
    variables = design_variables(args)

    power = {}
    for label, activity in (("load", args.load), ("idle", args.idle)):
        need_file(activity, f"{label} activity")
        variables.update(activity=absolute(activity), scope=args.scope,
                         macro_pattern=args.macro_cell)
        output = run_tcl(args.timer, work, f"power_{label}", variables,
                         "idle_power.tcl", args.timeout)
        parasitic_annotation(output, f"{label} power run")
        groups, annotated, unannotated, macros, macro_total = \
            read_report(output, label)
        if macros != args.macro_count:
            verdict.fail(f"{macros} instances match {args.macro_cell}, "
                         f"expected {args.macro_count}")
        gap = abs(groups["Macro"] - macro_total)
        if gap > 0.01 * max(groups["Macro"], macro_total, 1e-12):
            verdict.fail(f"the macro group ({groups['Macro'] * 1e3:.4f} mW) "
                         f"differs from the {macros} macro instances "
                         f"({macro_total * 1e3:.4f} mW)")
        share = 100.0 * annotated / max(annotated + unannotated, 1)
        verdict.expect(share >= args.min_annotated,
                       f"{label} activity covers {share:.1f}% of pins",
                       f"{label} activity covers {share:.1f}% of pins "
                       f"({annotated} of {annotated + unannotated}), below "
                       f"{args.min_annotated}%; check --scope")
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        power[label] = cells
        verdict.figure(f"{label}_power_mw", cells * 1000.0, 4)
        print(f"     {label}: sequential {groups['Sequential'] * 1e3:.4f} mW, "
              f"combinational {groups['Combinational'] * 1e3:.4f} mW, "
              f"clock {groups['Clock'] * 1e3:.4f} mW, macros "
              f"{groups['Macro'] * 1e3:.4f} mW left out")

    if power["load"] <= 0.0:
        raise CheckError("the load window shows no standard-cell power")
    ratio = 100.0 * power["idle"] / power["load"]
    verdict.figure("idle_ratio_pct", ratio, 2)
    verdict.expect(ratio <= args.max_ratio,
                   f"idle power is {ratio:.2f}% of load",
                   f"idle power is {ratio:.2f}% of load, above "
                   f"{args.max_ratio}%")
    return verdict.finish()


if __name__ == "__main__":
    run_main("idle_power", main)
