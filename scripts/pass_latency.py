#!/usr/bin/env python3
# ==========================================================================
# pass_latency.py   West-to-east pass-through latency from a bench log
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, read_text, run_main

FIGURE = re.compile(r"^\s*FIGURE\s+passthru_cycles\b(.*)$")


def main():
    parser = argparse.ArgumentParser(
        prog="pass_latency.py",
        description="Read FIGURE passthru_cycles from a bench log and hold "
                    "it to the expected cycle count.")
    parser.add_argument("log", help="bench log")
    parser.add_argument("--cycles", type=int, default=3)
    args = parser.parse_args()
    verdict = Verdict("pass_latency")

    values = []
    for line in read_text(args.log, "bench log").splitlines():
        found = FIGURE.match(line)
        if not found:
            continue
        words = found.group(1).split()
        if len(words) != 1 or not re.fullmatch(r"-?\d+", words[0]):
            raise CheckError(f"cannot read the figure in '{line.strip()}'")
        values.append(int(words[0]))
    if not values:
        raise CheckError(f"{args.log} has no FIGURE passthru_cycles line")

    verdict.figure("passthru_cycles", values[-1])
    if len(set(values)) > 1:
        verdict.fail(f"the log gives differing figures {values}")
    verdict.expect(values[-1] == args.cycles,
                   f"pass-through takes {values[-1]} cycles",
                   f"pass-through takes {values[-1]} cycles, not "
                   f"{args.cycles}")
    return verdict.finish()


if __name__ == "__main__":
    run_main("pass_latency", main)
