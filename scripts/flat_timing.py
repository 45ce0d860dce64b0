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
                       port_name, port_sdc, row_inputs, row_modes, run_row)

CHECKS = {"max": "setup", "min": "hold"}


def arguments():
    parser = argparse.ArgumentParser(
        prog="flat_timing.py",
        description="Time the row flat in each mode and corner, each "
                    "instance as its routed netlist with its own "
                    "parasitics, and report the worst setup and hold paths "
                    "of the row and through every abutted port.")
    add_row_arguments(parser, modes=True)
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", default="build/checks/flat_timing",
                        metavar="DIR")
    return parser.parse_args()


def main():
    args = arguments()
    verdict = Verdict("flat_timing")
    work = work_dir(args.work)
    modes = row_modes(args)
    corners, kit, block_spef, row_spef, instances, top = row_inputs(
        args, args.corner)
    sdcs = {mode: port_sdc(path, work, f"port_clocks_{mode}")
            for mode, path in modes.items()}
    for mode, path in modes.items():
        if not counts_from_mean(path):
            verdict.note(f"{mode}: port delays of {path} count from the "
                         f"clock ports")

    # Abutted pins
    abutted = {pin for pin in abutted_pins(args, top)
               if not any(fnmatch.fnmatch(port_name(pin), port) or
                          fnmatch.fnmatch(port_name(pin), port + "[*")
                          for port in args.clock_port)}
    if args.instances:
        abutted = {pin for pin in abutted
                   if pin.split("/", 1)[0] in args.instances}
    if not abutted:
        raise CheckError("no net joins two instances, so nothing is abutted")

    summary = []
    ports_summary = []
    for mode, sdc in sdcs.items():
        for corner in corners:
            run = run_row(args, work, "flat", corner, kit, block_spef,
                          row_spef, instances, sdc, pins=abutted, label=mode)
            place = f"{mode} {corner}"

            # Port reference
            for clock, (mean, count, missed) in sorted(run.means.items()):
                verdict.figure(f"mean_arrival_{clock}_{mode}_{corner}_ns",
                               mean)
                verdict.note(f"{place}: port delays of {clock} count from "
                             f"its mean register arrival, {mean:.3f} ns over "
                             f"{count} registers ({missed} without an "
                             f"arrival)")

            # Whole row
            for delay, check in CHECKS.items():
                found = run.worst[delay]
                if found is None:
                    verdict.fail(f"{place}: no {check} path in the row")
                    summary.append([mode, corner, check, "none", "", "", ""])
                    continue
                verdict.figure(f"row_{check}_slack_{mode}_{corner}_ns",
                               found.slack)
                message = (f"{place} {check} slack {found.slack:.3f} ns "
                           f"from {found.start} to {found.end} "
                           f"({found.role})")
                verdict.expect(found.slack >= 0.0, message, message)
                summary.append([mode, corner, check, f"{found.slack:.3f}",
                                found.role, found.start, found.end])

            # Abutted ports
            missing = sorted(f"{pin} {delay}" for pin in abutted
                             for delay in CHECKS
                             if (pin, delay) not in run.ports)
            if missing:
                verdict.fail(f"{place}: abutted pins not reported: "
                             f"{', '.join(missing[:8])}")
            negative = []
            untimed = []
            lowest = {}
            for pin in sorted(abutted):
                for delay, check in CHECKS.items():
                    if (pin, delay) not in run.ports:
                        continue
                    found = run.ports[(pin, delay)]
                    if found is None:
                        untimed.append(f"{pin} {check}")
                        continue
                    print(f"     {mode:5s} {corner:4s} {check:5s} "
                          f"{found.slack:8.3f} ns  {pin} {found.edge}  "
                          f"{found.start} -> {found.end}")
                    if delay not in lowest or \
                            found.slack < lowest[delay][1].slack:
                        lowest[delay] = (pin, found)
                    if found.slack < 0.0:
                        negative.append(f"{pin} {check} {found.slack:.3f} ns "
                                        f"({found.edge})")
            for delay, check in CHECKS.items():
                if delay in lowest:
                    pin, found = lowest[delay]
                    verdict.figure(f"abutted_{check}_slack_{mode}_{corner}_ns",
                                   found.slack)
                    ports_summary.append([mode, corner, check,
                                          f"{found.slack:.3f}", pin,
                                          found.edge, found.start,
                                          found.end])
            for item in negative[:20]:
                verdict.fail(f"{place}: {item}")
            if len(negative) > 20:
                verdict.fail(f"{place}: {len(negative) - 20} more abutted "
                             f"pins with negative slack")
            if untimed:
                verdict.fail(f"{place}: no timed path through "
                             f"{', '.join(untimed[:8])}")
            if not negative and not untimed and not missing:
                verdict.ok(f"{place}: {len(abutted)} abutted pins met")

    verdict.table("worst paths of the flat row",
                  ["mode", "corner", "check", "slack_ns", "role",
                   "startpoint", "endpoint"], summary)
    verdict.table("worst paths through an abutted pin",
                  ["mode", "corner", "check", "slack_ns", "pin", "edge",
                   "startpoint", "endpoint"], ports_summary)
    return verdict.finish()


if __name__ == "__main__":
    run_main("flat_timing", main)
