#!/usr/bin/env python3
# ==========================================================================
# activity_window.py   Wrapper that dumps one window of a bench run
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, read_text, run_main

WINDOWS = {"load": ("steady_start_ns", "steady_end_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}


def arguments():
    parser = argparse.ArgumentParser(
        prog="activity_window.py",
        description="Read a window from the FIGURE lines of a bench log and "
                    "write a wrapper module that dumps the block's activity "
                    "in that window when the same run is repeated, and ends "
                    "the run there.")
    parser.add_argument("log", help="log of the first run")
    parser.add_argument("--window", choices=sorted(WINDOWS), required=True)
    parser.add_argument("--scope", required=True,
                        help="hierarchical path of the block, such as "
                             "omp_tb.dut")
    parser.add_argument("--vcd", required=True, help="activity file to write")
    parser.add_argument("--output", required=True, help="wrapper to write")
    parser.add_argument("--module", default="activity_window")
    return parser.parse_args()


def figure(text, name, log):
    values = re.findall(rf"^\s*FIGURE\s+{name}\s+(\S+)\s*$", text, re.M)
    if not values:
        raise CheckError(f"{log} has no FIGURE {name} line")
    if len(set(values)) > 1:
        raise CheckError(f"{log} gives differing {name} figures {values}")
    if not re.fullmatch(r"\d+(\.\d+)?", values[0]):
        raise CheckError(f"cannot read FIGURE {name} {values[0]}")
    return float(values[0])


def main():
    args = arguments()
    text = read_text(args.log, "bench log")
    start_name, end_name = WINDOWS[args.window]
    start = figure(text, start_name, args.log)
    end = figure(text, end_name, args.log)
    if end <= start:
        raise CheckError(f"the {args.window} window ends at {end} ns, not "
                         f"after its start at {start} ns")
    lines = ["`timescale 1ns/1ps", "",
             f"module {args.module};", "",
             "    initial begin",
             f"        #{start};",
             f"        $dumpfile(\"{os.path.abspath(args.vcd)}\");",
             f"        $dumpvars(0, {args.scope});",
             f"        #{end - start};",
             "        $dumpflush;",
             "        $finish;",
             "    end", "", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"WINDOW {args.window} {start} {end}")
    return 0


if __name__ == "__main__":
    run_main("activity_window", main)
