#!/usr/bin/env python3
# ==========================================================================
# clock_tree.py   Insertion delay and skew over every clock sink
# ==========================================================================

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, add_design_arguments,
                      design_variables, marker_lines, parasitic_annotation,
                      run_main, run_tcl, work_dir)


def arguments():
    parser = argparse.ArgumentParser(
        prog="clock_tree.py",
        description="Measure clock insertion delay and skew over every "
                    "register and macro clock pin of one clock, with "
                    "propagated clocks and parasitics at one corner.")
    add_design_arguments(parser)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro-pin", nargs="+", default=["*/A_CLK"],
                        metavar="PATTERN",
                        help="macro clock pins counted as sinks")
    parser.add_argument("--macro-sinks", type=int, default=6,
                        help="macro clock pins that must be found")
    parser.add_argument("--max-insertion", type=float, default=2.7,
                        metavar="NS")
    parser.add_argument("--max-skew", type=float, default=0.6, metavar="NS")
    parser.add_argument("--capture-register", default="rdata_q*",
                        metavar="PATTERN",
                        help="capture registers of a macro, named inside "
                             "the macro's parent instance")
    parser.add_argument("--capture-lead", nargs=2, type=float,
                        default=[0.0, 0.2], metavar=("MIN", "MAX"),
                        help="how far a macro clock must lead the earliest "
                             "of its capture registers")
    parser.add_argument("--show", type=int, default=5,
                        help="latest and earliest sinks listed")
    parser.add_argument("--timer", default="openroad", metavar="CMD",
                        help="openroad or sta")
    parser.add_argument("--work", default="build/checks/clock_tree",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=1800, metavar="S")
    return parser.parse_args()


def main():
    args = arguments()
    verdict = Verdict("clock_tree")
    work = work_dir(args.work)
    variables = design_variables(args)
    variables.update(clock=args.clock, macro_pins=args.macro_pin)
    output = run_tcl(args.timer, work, "clock_tree", variables,
                     "clock_tree.tcl", args.timeout)
    parasitic_annotation(output, "clock tree run")

    unclocked = marker_lines(output, "SINK_UNCLOCKED")
    for row in unclocked[:10]:
        verdict.fail(f"{row[0]} ({row[1]}) gets no {args.clock} arrival")
    if len(unclocked) > 10:
        verdict.fail(f"{len(unclocked) - 10} more sinks get no arrival")
    sinks = []
    for row in marker_lines(output, "SINK"):
        if len(row) != 3:
            raise CheckError(f"cannot read the sink line {' '.join(row)}")
        sinks.append((float(row[2]), row[0], row[1]))
    if not sinks:
        raise CheckError(f"no sink of {args.clock} was found")
    macro_sinks = [sink for sink in sinks
                   if any(fnmatch.fnmatch(sink[1], pattern)
                          for pattern in args.macro_pin)]
    verdict.expect(len(macro_sinks) >= args.macro_sinks,
                   f"{len(macro_sinks)} macro clock pins among "
                   f"{len(sinks)} sinks",
                   f"{len(macro_sinks)} macro clock pins found, expected "
                   f"{args.macro_sinks}")

    sinks.sort()
    latest = sinks[-1][0]
    earliest = sinks[0][0]
    skew = latest - earliest
    verdict.figure("clk_insertion_ns", latest)
    verdict.figure("clk_skew_ns", skew)
    for arrival, name, cell in reversed(sinks[-args.show:]):
        print(f"     latest   {arrival:7.3f} ns  {name} ({cell})")
    for arrival, name, cell in sinks[:args.show]:
        print(f"     earliest {arrival:7.3f} ns  {name} ({cell})")
    verdict.expect(latest <= args.max_insertion,
                   f"insertion delay {latest:.3f} ns within "
                   f"{args.max_insertion} ns",
                   f"insertion delay {latest:.3f} ns at {sinks[-1][1]} "
                   f"exceeds {args.max_insertion} ns")
    verdict.expect(skew <= args.max_skew,
                   f"skew {skew:.3f} ns within {args.max_skew} ns",
                   f"skew {skew:.3f} ns ({sinks[0][1]} to {sinks[-1][1]}) "
                   f"exceeds {args.max_skew} ns")
    capture_schedule(verdict, args, macro_sinks, sinks)
    return verdict.finish()


def parent_and_leaf(pin):
    instance = pin.replace("\\", "").rsplit("/", 1)[0]
    cut = max(instance.rfind("."), instance.rfind("/")) + 1
    return instance[:cut], instance[cut:]


# Each macro clock must lead the earliest of its capture registers, the
# registers named by the pattern beside the macro in its parent instance.
def capture_schedule(verdict, args, macro_sinks, sinks):
    low, high = args.capture_lead
    rows = []
    leads = []
    for arrival, macro_pin, _ in sorted(macro_sinks, key=lambda sink: sink[1]):
        parent, _ = parent_and_leaf(macro_pin)
        captures = []
        for register_arrival, pin, _ in sinks:
            register_parent, leaf = parent_and_leaf(pin)
            if (register_parent == parent and
                    fnmatch.fnmatchcase(leaf, args.capture_register)):
                captures.append((register_arrival, pin))
        if not captures:
            verdict.fail(f"no capture register {parent}"
                         f"{args.capture_register} found for {macro_pin}")
            rows.append([macro_pin, f"{arrival:.3f}", "", "", "", "0"])
            continue
        captures.sort()
        earliest, first_pin = captures[0]
        latest = captures[-1][0]
        lead = earliest - arrival
        leads.append(lead)
        rows.append([macro_pin, f"{arrival:.3f}", f"{earliest:.3f}",
                     f"{latest:.3f}", f"{lead:.3f}", str(len(captures))])
        if lead < low:
            verdict.fail(f"{macro_pin} arrives {arrival:.3f} ns, "
                         f"{-lead:.3f} ns after its capture register "
                         f"{first_pin} (a lead of {low} to {high} ns is "
                         f"required)")
        elif lead > high:
            verdict.fail(f"{macro_pin} arrives {arrival:.3f} ns, "
                         f"{lead:.3f} ns before its capture register "
                         f"{first_pin} (a lead of {low} to {high} ns is "
                         f"required)")
        else:
            verdict.ok(f"{macro_pin} leads its {len(captures)} capture "
                       f"registers by {lead:.3f} ns")
    if rows:
        verdict.table("macro clock against the capture registers (ns)",
                      ["macro clock pin", "arrival", "capture earliest",
                       "capture latest", "lead", "registers"], rows)
    if leads:
        verdict.figure("clk_capture_lead_min_ns", min(leads))
        verdict.figure("clk_capture_lead_max_ns", max(leads))


if __name__ == "__main__":
    run_main("clock_tree", main)
