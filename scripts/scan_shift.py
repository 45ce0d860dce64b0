#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py   Shift a pattern through every scan chain
# ==========================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (CheckError, Verdict, expression_bits, marker_lines,
                      read_text, read_verilog, run_main, work_dir)
from gatesim import (load_libraries, model_modules, netlist_cells,
                     simulate, testbench_ports, write_cell_models)

BUFFER_DEPTH = 16


def arguments():
    parser = argparse.ArgumentParser(
        prog="scan_shift.py",
        description="Simulate the netlist in shift mode and check that "
                    "every scan chain passes a pattern in exactly its "
                    "length.")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="V")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="LIB",
                        help="cell models are generated from these")
    parser.add_argument("--models", nargs="*", default=[], metavar="V",
                        help="Verilog models used instead of generated ones")
    parser.add_argument("--chains-file", metavar="FILE",
                        help="lines of 'CHAIN LENGTH'; traced when absent")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", nargs="+", default=["clk", "hclk"],
                        help="ports driven by the one shift clock")
    parser.add_argument("--hold", nargs="*", metavar="PORT=VALUE",
                        default=["scan_en=1", "test_mode=1", "rst_n=1",
                                 "hresetn=1"])
    parser.add_argument("--period", type=float, default=40.0, metavar="NS")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--sim", default="verilator", metavar="CMD",
                        help="verilator, iverilog, or a command with "
                             "{filelist} and {top}")
    parser.add_argument("--work", default="build/checks/scan_shift",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

def read_chain_file(path, chains):
    lengths = {}
    members = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(),
                                  1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        found = re.fullmatch(r"(\d+)\s+(\S+)", text)
        if not found:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        chain = int(found.group(1))
        if found.group(2).isdigit():
            lengths[chain] = int(found.group(2))
        else:
            members[chain] = members.get(chain, 0) + 1
    if lengths and members:
        raise CheckError(f"{path} mixes chain lengths and flop names")
    lengths = lengths or members
    if sorted(lengths) != list(range(chains)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected "
                         f"0 to {chains - 1}")
    return {chain: (length, None) for chain, length in lengths.items()}


class Tracer:
    def __init__(self, module, cells):
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left),
                                      expression_bits(module, right)):
                self.alias[target] = source
        self.sinks = {}
        self.pins = {}
        for cell, name, connections in module.instances:
            if cell not in cells:
                continue
            self.pins[name] = (cell, {})
            for pin, words in connections.items():
                bits = expression_bits(module, words)
                if len(bits) != 1:
                    continue
                net = self.canonical(bits[0])
                self.pins[name][1][pin] = net
                self.sinks.setdefault(net, []).append((name, pin))
        self.kinds = {name: self.classify(cell) for name, cell in cells.items()}

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def classify(self, cell):
        test = cell.children("test_cell")
        if test:
            scan_in = scan_out = inverted = None
            for pin in test[0].children("pin"):
                kind = pin.get("signal_type", "")
                if kind == "test_scan_in":
                    scan_in = pin.name()
                elif kind == "test_scan_out":
                    scan_out = pin.name()
                elif kind == "test_scan_out_inverted":
                    inverted = pin.name()
            if scan_in:
                return ("flop", scan_in, scan_out, inverted)
        latches = cell.children("latch")
        if latches:
            outputs = [pin.name() for pin in cell.children("pin")
                       if pin.get("function") == latches[0].args[0]]
            data = latches[0].get("data_in", "")
            if outputs and re.fullmatch(r"\w+", data):
                return ("latch", data, outputs[0])
        pins = [pin for pin in cell.children("pin")
                if pin.get("direction") in ("input", "output")]
        inputs = [pin.name() for pin in pins
                  if pin.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and \
                not cell.children("ff"):
            function = outputs[0].get("function", "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return ("buffer", inputs[0], outputs[0].name(), False)
            if function in (f"!{inputs[0]}", f"!({inputs[0]})",
                            f"{inputs[0]}'"):
                return ("buffer", inputs[0], outputs[0].name(), True)
        return ("other",)

    def reach(self, starts, port):
        found = set()
        frontier = list(starts)
        seen = set()
        for _ in range(BUFFER_DEPTH):
            following = []
            for net, parity in frontier:
                if (net, parity) in seen:
                    continue
                seen.add((net, parity))
                if net == port:
                    found.add(("port", parity))
                for name, pin in self.sinks.get(net, []):
                    cell, pins = self.pins[name]
                    kind = self.kinds[cell]
                    if kind[0] == "flop" and pin == kind[1]:
                        found.add((name, parity))
                    elif kind[0] == "latch" and pin == kind[1]:
                        if kind[2] in pins:
                            following.append((pins[kind[2]], parity))
                    elif kind[0] == "buffer" and pin == kind[1]:
                        if kind[2] in pins:
                            following.append((pins[kind[2]],
                                              parity ^ kind[3]))
            frontier = following
        return found

    def trace(self, scan_in, scan_out):
        starts = [(self.canonical(scan_in), False)]
        port = self.canonical(scan_out)
        length = 0
        visited = set()
        while True:
            found = self.reach(starts, port)
            if len(found) != 1:
                where = ", ".join(sorted(name for name, _ in found)) or "nothing"
                raise CheckError(f"chain from {scan_in} after {length} flops "
                                 f"reaches {where}")
            name, parity = found.pop()
            if name == "port":
                return length, parity
            if name in visited:
                raise CheckError(f"chain from {scan_in} loops at {name}")
            visited.add(name)
            length += 1
            cell, pins = self.pins[name]
            kind = self.kinds[cell]
            starts = []
            if kind[2] and kind[2] in pins:
                starts.append((pins[kind[2]], parity))
            if kind[3] and kind[3] in pins:
                starts.append((pins[kind[3]], not parity))
            if not starts:
                raise CheckError(f"scan flop {name} drives nothing")


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def write_testbench(path, module, args, chains, fixed):
    clocks = {name: "shift_clock" for name in args.clock
              if name in module.ports}
    if not clocks:
        raise CheckError(f"none of the clocks {args.clock} is a port")
    fixed = dict(fixed)
    fixed.pop(args.scan_in, None)
    lines, connections = testbench_ports(module, clocks, fixed)
    count = len(chains)
    cycles = max(length for length, _ in chains.values()) + args.extra_cycles
    generator = random.Random(20261219)
    half = args.period / 2.0
    out = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
           "    logic shift_clock = 1'b0;",
           f"    always #{half} shift_clock = ~shift_clock;", ""]
    out += lines
    out += ["", f"    {module.name} dut (", ",\n".join(connections), "    );",
            ""]
    out += [f"    logic [{cycles - 1}:0] pattern [{count}];",
            f"    int length [{count}];",
            f"    int polarity [{count}];",
            f"    int checked [{count}];",
            "    int errors;", "", "    initial begin", "        errors = 0;"]
    for chain in range(count):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        length, parity = chains[chain]
        out.append(f"        pattern[{chain}] = {cycles}'b{bits[::-1]};")
        out.append(f"        length[{chain}] = {length};")
        polarity = -1 if parity is None else int(parity)
        out.append(f"        polarity[{chain}] = {polarity};")
        out.append(f"        checked[{chain}] = 0;")
        out.append(f"        {args.scan_in}[{chain}] = pattern[{chain}][0];")
    out += [f"        for (int m = 0; m < {cycles}; m++) begin",
            "            @(posedge shift_clock);",
            f"            #{half / 2};",
            f"            for (int c = 0; c < {count}; c++) begin",
            "                if (m - length[c] + 1 >= 0) begin",
            f"                    if ($isunknown({args.scan_out}[c])) begin",
            "                        errors++;",
            "                        if (errors < 20) $display(\"SCAN X chain %0d cycle %0d\", c, m);",
            "                    end else begin",
            "                        if (polarity[c] < 0)",
            f"                            polarity[c] = {args.scan_out}[c] ^ pattern[c][m - length[c] + 1];",
            f"                        if ({args.scan_out}[c] !== (pattern[c][m - length[c] + 1] ^ (polarity[c] == 1))) begin",
            "                            errors++;",
            "                            if (errors < 20) $display(\"SCAN MISMATCH chain %0d cycle %0d\", c, m);",
            "                        end else begin",
            "                            checked[c]++;",
            "                        end",
            "                    end",
            "                end",
            f"                if (m + 1 < {cycles}) {args.scan_in}[c] = pattern[c][m + 1];",
            "            end",
            "        end",
            f"        for (int c = 0; c < {count}; c++)",
            "            $display(\"SCAN CHAIN %0d %0d %0d %0d\", c, length[c], checked[c], polarity[c]);",
            "        if (errors == 0) $display(\"SCAN RESULT PASS\");",
            "        else $display(\"SCAN RESULT FAIL %0d\", errors);",
            "        $finish;",
            "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    return cycles


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def main():
    args = arguments()
    verdict = Verdict("scan_shift")
    work = work_dir(args.work)
    modules = read_verilog(args.netlist)
    if args.top not in modules:
        raise CheckError(f"module {args.top} is not in the netlist")
    top = modules[args.top]
    for port in (args.scan_in, args.scan_out):
        if port not in top.ports or top.ports[port][1] is None:
            raise CheckError(f"{args.top} has no bus port {port}")
        span = top.ports[port][1]
        if abs(span[0] - span[1]) + 1 != args.chains:
            raise CheckError(f"{port} has {abs(span[0] - span[1]) + 1} bits, "
                             f"expected {args.chains}")

    # Models
    replaced = model_modules(args.models)
    used = netlist_cells(modules, args.top)
    cells, _ = load_libraries(args.liberty)
    models = os.path.join(work, "cells.v")
    _, blank = write_cell_models(args.liberty, used - replaced, models)
    if blank:
        verdict.note(f"outputs left unknown in {', '.join(sorted(blank))}")

    # Chains
    traced = None
    flat = not any(cell in modules for cell, _, _ in top.instances)
    if flat:
        tracer = Tracer(top, cells)
        try:
            traced = {chain: tracer.trace(f"{args.scan_in}[{chain}]",
                                          f"{args.scan_out}[{chain}]")
                      for chain in range(args.chains)}
        except CheckError as error:
            if not args.chains_file:
                raise
            verdict.note(f"tracing stopped ({error}), the chain file stands")
    if args.chains_file:
        chains = read_chain_file(args.chains_file, args.chains)
        if traced:
            for chain, (length, _) in sorted(chains.items()):
                if traced[chain][0] == length:
                    chains[chain] = traced[chain]
                verdict.expect(traced[chain][0] == length,
                               f"chain {chain} traced at the {length} flops "
                               f"of the chain file",
                               f"chain {chain} traces to {traced[chain][0]} "
                               f"flops, the chain file lists {length}")
    elif traced:
        chains = traced
    else:
        raise CheckError("tracing needs a flat netlist, give --chains-file")
    for chain, (length, parity) in sorted(chains.items()):
        if length < 1:
            verdict.fail(f"chain {chain} holds no flop")
        verdict.figure(f"scan_chain{chain}_flops", length)

    # Simulation
    fixed = {}
    for item in args.hold:
        if "=" not in item:
            raise CheckError(f"--hold wants PORT=VALUE, got {item}")
        port, value = item.split("=", 1)
        if port not in top.ports:
            raise CheckError(f"held port {port} is not a port of {args.top}")
        fixed[port] = value
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(bench, top, args, chains, fixed)
    output = simulate(args.sim, args.models + [models] + args.netlist +
                      [bench], "scan_shift_tb", work, args.timeout)

    # Results
    for line in output.splitlines():
        if line.startswith("SCAN X") or line.startswith("SCAN MISMATCH"):
            verdict.fail(line[5:])
    rows = {int(row[0]): row for row in marker_lines(output, "SCAN CHAIN")}
    for chain, (length, parity) in sorted(chains.items()):
        row = rows.get(chain)
        if row is None:
            verdict.fail(f"chain {chain} was not reported by the simulation")
            continue
        checked = int(row[2])
        polarity = int(row[3])
        if checked < args.extra_cycles:
            verdict.fail(f"chain {chain} ({length} flops) passed {checked} "
                         f"of {args.extra_cycles} bits")
            continue
        shown = "inverted" if polarity == 1 else "true"
        verdict.ok(f"chain {chain} shifts {length} flops, {checked} bits "
                   f"{shown}")
        if parity is None and polarity == 1:
            verdict.note(f"chain {chain} inverts the pattern")
    if "SCAN RESULT PASS" not in output:
        verdict.fail("the simulation did not report a pass")
    return verdict.finish()


if __name__ == "__main__":
    run_main("scan_shift", main)
