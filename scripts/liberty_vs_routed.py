#!/usr/bin/env python3
# ==========================================================================
# liberty_vs_routed.py   Block Liberty against flat routed row timing
# ==========================================================================

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, corner_map, liberty_cells,
                      liberty_ports, read_liberty, run_main, work_dir)
from rowtiming import (add_row_arguments, bus_base, corner_voltage,
                       counts_from_mean, port_name, port_sdc, row_inputs,
                       run_row)


def arguments():
    parser = argparse.ArgumentParser(
        prog="liberty_vs_routed.py",
        description="Compare the worst slack through every port of the row's "
                    "instances, with the blocks as Liberty models and as "
                    "routed netlists with their parasitics, at each corner.")
    add_row_arguments(parser)
    parser.add_argument("--block-lib", action="append", required=True,
                        metavar="CORNER=LIB", help="block model per corner")
    parser.add_argument("--model-timer", default="sta", metavar="CMD",
                        help="timer of the run with the Liberty models")
    parser.add_argument("--model-lef", nargs="*", default=[], metavar="LEF",
                        help="LEFs for the model timer, block abstract "
                             "included")
    parser.add_argument("--tolerance", type=float, default=0.1, metavar="NS")
    parser.add_argument("--untimed", nargs="*", default=[],
                        metavar="PATTERN",
                        help="ports that may have no timed path")
    parser.add_argument("--work", default="build/checks/liberty_vs_routed",
                        metavar="DIR")
    return parser.parse_args()


def port_directions(path, block):
    library = read_liberty(path)
    cells = liberty_cells(library)
    if block not in cells:
        raise CheckError(f"{path} has no cell {block}")
    return {name: direction for name, (direction, _) in
            liberty_ports(library, cells[block]).items()}


def main():
    args = arguments()
    verdict = Verdict("liberty_vs_routed")
    work = work_dir(args.work)
    block_lib = corner_map(args.block_lib, "--block-lib")
    for corner, paths in block_lib.items():
        if len(paths) != 1:
            raise CheckError(f"corner {corner} has {len(paths)} block models")
    corners, kit, block_spef, row_spef, instances, _ = row_inputs(
        args, list(block_lib))
    for corner in corners:
        corner_voltage(corner, kit[corner] + block_lib[corner])
    sdc = port_sdc(args.sdc, work)
    if not counts_from_mean(sdc):
        verdict.note(f"port delays of {args.sdc} count from the clock ports")
    directions = port_directions(block_lib[corners[0]][0], args.block)
    summary = []
    for corner in corners:

        # Flat run first, for the mean arrivals that the model run reuses
        flat_run = run_row(args, work, "flat", corner, kit, block_spef,
                           row_spef, instances, sdc)
        means = {clock: mean for clock, (mean, _, _) in
                 flat_run.means.items()}
        for clock, mean in sorted(means.items()):
            verdict.note(f"{corner}: port delays of {clock} count from "
                         f"{mean:.3f} ns in both runs")
        model_run = run_row(args, work, "model", corner, kit, block_spef,
                            row_spef, instances, sdc, block_lib[corner][0],
                            timer=args.model_timer, lefs=args.model_lef,
                            means=means)
        verdict.note(f"{corner}: the model run loaded "
                     f"{', '.join(model_run.libraries)} only")
        model, flat = model_run.ports, flat_run.ports

        # Ports of one run only
        only = sorted({pin for pin, _ in set(model) ^ set(flat)})
        if only:
            verdict.fail(f"{corner}: {len(only)} pins reported by one run "
                         f"only: {', '.join(only[:8])}")

        worst = None
        compared = 0
        untimed = []
        problems = []
        bounded = []
        for key in sorted(set(model) & set(flat)):
            pin, delay = key
            port = port_name(pin)
            if any(fnmatch.fnmatch(port, clock) or
                   fnmatch.fnmatch(port, clock + "[*")
                   for clock in args.clock_port):
                continue
            in_model = model[key]
            in_flat = flat[key]
            if in_model is None and in_flat is None:
                if not any(fnmatch.fnmatch(port, pattern)
                           for pattern in args.untimed):
                    untimed.append(f"{pin} {delay}")
                continue
            if in_model is None or in_flat is None:
                side = "flat netlist" if in_model is None else "model"
                problems.append(f"{pin} ({delay}) is timed in the {side} "
                                f"only")
                continue
            error = in_model.slack - in_flat.slack

            # Paths that end at a path delay bound are left out, and the
            # worst clocked paths behind them compared instead. Under
            # -ignore_clock_latency the flat path drops its clock latency,
            # but the model's arc keeps the block's own clock insertion
            # folded in. The bound itself is judged by the flat check.
            if in_model.bound or in_flat.bound:
                bounded.append(f"{pin} ({delay}) {in_model.slack:.3f} with "
                               f"the model, {in_flat.slack:.3f} flat, "
                               f"{error * 1000:+.0f} ps")
                if in_model.bound:
                    in_model = model_run.clocked.get(key)
                if in_flat.bound:
                    in_flat = flat_run.clocked.get(key)
                if in_model is None and in_flat is None:
                    continue
                if in_model is None or in_flat is None:
                    side = "flat netlist" if in_model is None else "model"
                    problems.append(f"{pin} ({delay}) has a clocked path "
                                    f"in the {side} only")
                    continue
                error = in_model.slack - in_flat.slack
            compared += 1
            if worst is None or abs(error) > abs(worst[0]):
                worst = (error, pin, delay, in_model, in_flat)
            if abs(error) > args.tolerance:
                problems.append(f"{pin} ({delay}) slack "
                                f"{in_model.slack:.3f} with the model, "
                                f"{in_flat.slack:.3f} flat, "
                                f"{error * 1000:+.0f} ps")
        if compared == 0:
            raise CheckError(f"no port could be compared at {corner}")

        # Worst port
        error, pin, delay, in_model, in_flat = worst
        direction = directions.get(bus_base(pin), "unknown")
        edge = in_flat.edge if in_model.edge == in_flat.edge else \
            f"{in_model.edge}/{in_flat.edge}"
        verdict.figure(f"liberty_error_{corner}_ps", abs(error) * 1000, 0)
        verdict.note(f"{corner}: worst port {pin} ({direction} {delay}, "
                     f"{edge}) {error * 1000:+.0f} ps, slack "
                     f"{in_model.slack:.3f} ns with the model and "
                     f"{in_flat.slack:.3f} ns flat")
        summary.append([corner, f"{error * 1000:+.0f}", pin, direction,
                        delay, edge, f"{in_model.slack:.3f}",
                        f"{in_flat.slack:.3f}"])

        for item in bounded[:30]:
            verdict.note(f"{corner}: path delay bound left out: {item}")
        if len(bounded) > 30:
            verdict.note(f"{corner}: {len(bounded) - 30} more path delay "
                         f"bounds left out")
        for problem in problems[:30]:
            verdict.fail(f"{corner}: {problem}")
        if len(problems) > 30:
            verdict.fail(f"{corner}: {len(problems) - 30} more ports differ")
        if untimed:
            verdict.fail(f"{corner}: no timed path through "
                         f"{', '.join(untimed[:8])}"
                         f"{' and more' if len(untimed) > 8 else ''}")
        if not problems and not only:
            verdict.ok(f"{corner}: {compared} port arcs within "
                       f"{args.tolerance * 1000:.0f} ps "
                       f"(worst {abs(error) * 1000:.0f} ps)")

    verdict.table("worst port of each corner, error = model - flat slack",
                  ["corner", "error_ps", "port", "direction", "delay", "edge",
                   "model_ns", "flat_ns"], summary)
    return verdict.finish()


if __name__ == "__main__":
    run_main("liberty_vs_routed", main)
