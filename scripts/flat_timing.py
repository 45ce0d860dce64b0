#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py   Setup and hold of the row across the hierarchy
# ==========================================================================

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, Verdict, run_main, work_dir
from rowtiming import (abutted_pins, add_row_arguments, counts_from_mean,
                       port_name, port_sdc, row_inputs, run_row)

CHECKS = {"max": "setup", "min": "hold"}


def arguments():
    parser = argparse.ArgumentParser(
        prog="flat_timing.py",
        description="Time the row flat, each instance as its routed netlist "
                    "with its own parasitics, and report the worst path "
                    "through every abutted port.")
    add_row_arguments(parser)
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", default="build/checks/flat_timing",
                        metavar="DIR")
    return parser.parse_args()


def main():
    args = arguments()
    verdict = Verdict("flat_timing")
    work = work_dir(args.work)
    corners, kit, block_spef, row_spef, instances, top = row_inputs(
        args, args.corner)
    sdc = port_sdc(args.sdc, work)
    if not counts_from_mean(args.sdc):
        verdict.note(f"port delays of {args.sdc} count from the clock ports")
    abutted = {pin for pin in abutted_pins(args, top)
               if not any(fnmatch.fnmatch(port_name(pin), port) or
                          fnmatch.fnmatch(port_name(pin), port + "[*")
                          for port in args.clock_port)}
    if args.instances:
        abutted = {pin for pin in abutted
                   if pin.split("/", 1)[0] in args.instances}
    if not abutted:
        raise CheckError("no net joins two instances, so nothing is abutted")

    for corner in corners:
        run = run_row(args, work, "flat", corner, kit, block_spef, row_spef,
                      instances, sdc, pins=abutted)

        # Port reference
        for clock, (mean, count, missed) in sorted(run.means.items()):
            verdict.figure(f"mean_arrival_{clock}_{corner}_ns", mean)
            verdict.note(f"{corner}: port delays of {clock} count from its "
                         f"mean register arrival, {mean:.3f} ns over {count} "
                         f"registers ({missed} without an arrival)")

        # Whole row
        for delay, check in CHECKS.items():
            found = run.worst[delay]
            if found is None:
                verdict.fail(f"{corner}: no {check} path in the row")
                continue
            verdict.figure(f"row_{check}_slack_{corner}_ns", found.slack)
            verdict.expect(found.slack >= 0.0,
                           f"{corner} {check} slack {found.slack:.3f} ns",
                           f"{corner} {check} slack {found.slack:.3f} ns "
                           f"from {found.start} to {found.end}")

        # Abutted ports
        missing = sorted(f"{pin} {delay}" for pin in abutted
                         for delay in CHECKS
                         if (pin, delay) not in run.ports)
        if missing:
            verdict.fail(f"{corner}: abutted pins not reported: "
                         f"{', '.join(missing[:8])}")
        negative = []
        untimed = []
        for pin in sorted(abutted):
            for delay, check in CHECKS.items():
                if (pin, delay) not in run.ports:
                    continue
                found = run.ports[(pin, delay)]
                if found is None:
                    untimed.append(f"{pin} {check}")
                    continue
                print(f"     {corner:5s} {check:5s} {found.slack:8.3f} ns  "
                      f"{pin} {found.edge}  {found.start} -> {found.end}")
                if found.slack < 0.0:
                    negative.append(f"{pin} {check} {found.slack:.3f} ns")
        for item in negative[:20]:
            verdict.fail(f"{corner}: {item}")
        if untimed:
            verdict.fail(f"{corner}: no timed path through "
                         f"{', '.join(untimed[:8])}")
        if not negative and not untimed and not missing:
            verdict.ok(f"{corner}: {len(abutted)} abutted pins met")
    return verdict.finish()


if __name__ == "__main__":
    run_main("flat_timing", main)
