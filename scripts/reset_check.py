#!/usr/bin/env python3
# ==========================================================================
# reset_check.py   No unknown control output after reset
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, marker_lines, read_verilog,
                      run_main, work_dir)
from gatesim import (model_modules, netlist_cells, simulate,
                     simulator_kind, testbench_ports, write_cell_models)


def arguments():
    parser = argparse.ArgumentParser(
        prog="reset_check.py",
        description="Reset the netlist from an unknown state with clocks "
                    "running in a four-state simulator, then check that no "
                    "control output is X or Z.")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="V")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--models", nargs="*", default=[], metavar="V")
    parser.add_argument("--clock", nargs="+", metavar="PORT:NS",
                        default=["clk:8.333", "hclk:20"])
    parser.add_argument("--reset", nargs="+", metavar="PORT:CLOCK",
                        default=["rst_n:clk", "hresetn:hclk"],
                        help="active-low resets and the clock that releases "
                             "each")
    parser.add_argument("--hold", nargs="*", metavar="PORT=VALUE",
                        default=["scan_en=0", "test_mode=0", "ahb_hready=1"])
    parser.add_argument("--control", nargs="+",
                        default=["credit_out", "cell_out_valid",
                                 "res_out_valid", "ahb_hreadyout",
                                 "ahb_hresp", "scan_out"])
    parser.add_argument("--reset-cycles", type=int, default=8,
                        help="cycles of the slowest clock in reset")
    parser.add_argument("--watch-cycles", type=int, default=64,
                        help="cycles of the first clock watched after reset")
    parser.add_argument("--sim", default="iverilog", metavar="CMD",
                        help="a four-state simulator: iverilog, or a "
                             "command with {filelist} and {top}")
    parser.add_argument("--work", default="build/checks/reset_check",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S")
    return parser.parse_args()


def pairs(items, separator, option):
    result = []
    for item in items:
        if separator not in item:
            raise CheckError(f"{option} wants NAME{separator}VALUE, got {item}")
        result.append(tuple(item.split(separator, 1)))
    return result


def write_testbench(path, module, args):
    clocks = pairs(args.clock, ":", "--clock")
    resets = pairs(args.reset, ":", "--reset")
    fixed = dict(pairs(args.hold, "=", "--hold"))
    clock_names = [name for name, _ in clocks]
    for name in clock_names + [r for r, _ in resets] + list(fixed) + \
            args.control:
        if name not in module.ports:
            raise CheckError(f"{name} is not a port of {module.name}")
    for _, clock in resets:
        if clock not in clock_names:
            raise CheckError(f"reset clock {clock} is not among --clock")
    for name in args.control:
        if module.ports[name][0] != "output":
            raise CheckError(f"control port {name} is not an output")
    for name, _ in resets:
        fixed[name] = "1'b1"
    wiring = {name: f"{name}_source" for name in clock_names}
    lines, connections = testbench_ports(module, wiring, fixed)
    slowest = max(clocks, key=lambda item: float(item[1]))[0]
    first = clock_names[0]
    out = ["`timescale 1ns/1ps", "", "module reset_check_tb;", ""]
    for name, period in clocks:
        out.append(f"    logic {name}_source = 1'b0;")
        out.append(f"    always #{float(period) / 2.0} {name}_source = "
                   f"~{name}_source;")
    out += lines
    out += ["", f"    {module.name} dut (", ",\n".join(connections), "    );",
            "", "    logic watching = 1'b0;", "    int samples = 0;"]
    for index in range(len(args.control)):
        out += [f"    int unknown{index} = 0;",
                f"    realtime first{index} = 0;"]
    out += ["", "    task automatic sample();"]
    for index, name in enumerate(args.control):
        out += [f"        if ($isunknown({name})) begin",
                f"            if (unknown{index} == 0) first{index} = $realtime;",
                f"            unknown{index}++;",
                "        end"]
    out += ["        samples++;", "    endtask", ""]
    for name in clock_names:
        out.append(f"    always @(negedge {name}_source) if (watching) "
                   "sample();")
    out += ["", "    initial begin",
            f"        repeat (3) @(posedge {first}_source);",
            "        #1;"]
    for name, _ in resets:
        out.append(f"        {name} = 1'b0;")
    out.append(f"        repeat ({args.reset_cycles}) @(posedge "
               f"{slowest}_source);")
    for name, clock in resets:
        out += [f"        @(posedge {clock}_source);", "        #0.1;",
                f"        {name} = 1'b1;"]
    out += ["        watching = 1'b1;",
            f"        repeat ({args.watch_cycles}) @(posedge {first}_source);",
            "        $display(\"RESET SAMPLES %0d\", samples);"]
    for index, name in enumerate(args.control):
        out.append(f"        $display(\"RESET PORT {name} %0d %0.1f\", "
                   f"unknown{index}, first{index});")
    out += ["        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    args = arguments()
    verdict = Verdict("reset_check")
    if simulator_kind(args.sim) == "verilator":
        raise CheckError("Verilator is two-state, so it cannot show an "
                         "unknown output; give a four-state simulator")
    work = work_dir(args.work)
    modules = read_verilog(args.netlist)
    if args.top not in modules:
        raise CheckError(f"module {args.top} is not in the netlist")
    top = modules[args.top]

    replaced = model_modules(args.models)
    used = netlist_cells(modules, args.top)
    models = os.path.join(work, "cells.v")
    _, blank = write_cell_models(args.liberty, used - replaced, models)
    if blank:
        verdict.note(f"outputs left unknown in {', '.join(sorted(blank))}")

    bench = os.path.join(work, "reset_check_tb.sv")
    write_testbench(bench, top, args)
    output = simulate(args.sim, args.models + [models] + args.netlist +
                      [bench], "reset_check_tb", work, args.timeout)

    samples = marker_lines(output, "RESET SAMPLES")
    if not samples or int(samples[0][0]) == 0:
        raise CheckError("the simulation took no samples")
    count = int(samples[0][0])
    ports = {row[0]: row for row in marker_lines(output, "RESET PORT")}
    for name in args.control:
        row = ports.get(name)
        if row is None:
            verdict.fail(f"{name} was not reported by the simulation")
            continue
        unknown = int(row[1])
        verdict.expect(unknown == 0,
                       f"{name} known in all {count} samples after reset",
                       f"{name} is X or Z in {unknown} of {count} samples "
                       f"after reset, first at {row[2]} ns")
    return verdict.finish()


if __name__ == "__main__":
    run_main("reset_check", main)
