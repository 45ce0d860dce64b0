# ==========================================================================
# gatesim.py   Cell models and simulator runs for netlist checks
# ==========================================================================

import os
import re
import shlex

from checklib import (CheckError, liberty_bus_widths, liberty_cells,
                      read_liberty, read_text, run_tool)


# --------------------------------------------------------------------------
# Liberty expressions
# --------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]")


class ExpressionParser:
    def __init__(self, text):
        self.tokens = EXPRESSION_TOKEN.findall(text)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise CheckError(f"cannot read the function '{' '.join(self.tokens)}'")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise CheckError("unbalanced function")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read the function near {token}")
        else:
            value = token
        while self.peek() == "'":
            self.take()
            value = "(~" + value + ")"
        return value


def to_verilog(expression):
    return ExpressionParser(expression).parse()


def edge_of(expression):
    text = expression.replace(" ", "")
    found = re.fullmatch(r"!\(?([A-Za-z_]\w*)\)?|([A-Za-z_]\w*)'", text)
    if found:
        return "negedge " + (found.group(1) or found.group(2))
    found = re.fullmatch(r"\(?([A-Za-z_]\w*)\)?", text)
    if found:
        return "posedge " + found.group(1)
    raise CheckError(f"cannot make a clock or reset edge of '{expression}'")


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def load_libraries(paths):
    libraries = [read_liberty(path) for path in paths]
    cells = {}
    widths = {}
    for library in libraries:
        for name, cell in liberty_cells(library).items():
            if name not in cells:
                cells[name] = cell
                widths[name] = liberty_bus_widths(library)
    return cells, widths


def cell_model(cell, bus_widths, notes):
    name = cell.name()
    ports = []
    outputs = []
    for group in cell.groups:
        if group.kind == "pin":
            direction = group.get("direction", "")
            if direction == "internal":
                continue
            ports.append((direction, None, group.name(), group))
        elif group.kind == "bus":
            width = bus_widths.get(group.get("bus_type"))
            if width is None:
                raise CheckError(f"bus {group.name()} of {name} has no width")
            ports.append((group.get("direction", ""), width, group.name(),
                          group))
    lines = [f"module {name} ("]
    declarations = []
    for direction, width, port, group in ports:
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(
            direction)
        if kind is None:
            raise CheckError(f"pin {port} of {name} has direction "
                             f"'{direction}'")
        span = f" [{width - 1}:0]" if width else ""
        declarations.append(f"    {kind} wire{span} {port}")
        if kind == "output":
            outputs.append((port, width, group))
    lines.append(",\n".join(declarations))
    lines.append(");")

    # Storage
    if cell.get("clock_gating_integrated_cell"):
        pins = {}
        for _, _, port, group in ports:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                        "clock_gate_test_pin", "clock_gate_out_pin"):
                if group.get(key) in ("true", True):
                    pins[key] = port
        clock = pins.get("clock_gate_clock_pin")
        enable = pins.get("clock_gate_enable_pin")
        test = pins.get("clock_gate_test_pin")
        out = pins.get("clock_gate_out_pin")
        if not (clock and enable and out):
            raise CheckError(f"clock gate {name} lacks its pin attributes")
        latch_in = f"{enable} | {test}" if test else enable
        lines.append("    reg enable_latched;")
        lines.append(f"    always @* if (!{clock}) enable_latched = {latch_in};")
        lines.append(f"    assign {out} = {clock} & enable_latched;")
        lines.append("endmodule\n")
        return "\n".join(lines)
    for group in cell.groups:
        if group.kind == "ff":
            state, inverse = group.args[0], group.args[1]
            edges = [edge_of(group.get("clocked_on"))]
            clear = group.get("clear")
            preset = group.get("preset")
            if clear:
                edges.append(edge_of(clear))
            if preset:
                edges.append(edge_of(preset))
            lines.append(f"    reg {state};")
            lines.append(f"    wire {inverse} = ~{state};")
            lines.append(f"    always @({' or '.join(edges)})")
            branch = "        "
            if clear:
                lines.append(f"{branch}if ({to_verilog(clear)}) {state} <= 1'b0;")
                branch = "        else "
            if preset:
                lines.append(f"{branch}if ({to_verilog(preset)}) {state} <= 1'b1;")
                branch = "        else "
            lines.append(f"{branch}{state} <= "
                         f"{to_verilog(group.get('next_state'))};")
        elif group.kind == "latch":
            state, inverse = group.args[0], group.args[1]
            clear = group.get("clear")
            preset = group.get("preset")
            lines.append(f"    reg {state};")
            lines.append(f"    wire {inverse} = ~{state};")
            lines.append("    always @*")
            branch = "        "
            if clear:
                lines.append(f"{branch}if ({to_verilog(clear)}) {state} = 1'b0;")
                branch = "        else "
            if preset:
                lines.append(f"{branch}if ({to_verilog(preset)}) {state} = 1'b1;")
                branch = "        else "
            lines.append(f"{branch}if ({to_verilog(group.get('enable'))}) "
                         f"{state} = {to_verilog(group.get('data_in'))};")

    # Outputs
    for port, width, group in outputs:
        function = group.get("function")
        if function is None:
            span = width or 1
            lines.append(f"    assign {port} = {{{span}{{1'bx}}}};")
            notes.add(name)
            continue
        value = to_verilog(function)
        tristate = group.get("three_state")
        if tristate:
            value = f"({to_verilog(tristate)}) ? 1'bz : {value}"
        lines.append(f"    assign {port} = {value};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_cell_models(liberty_paths, used, path):
    cells, widths = load_libraries(liberty_paths)
    missing = sorted(set(used) - set(cells))
    if missing:
        raise CheckError(f"cells missing from the Liberty files: "
                         f"{', '.join(missing[:8])}")
    notes = set()
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            handle.write(cell_model(cells[name], widths[name], notes) + "\n")
    return cells, notes


# --------------------------------------------------------------------------
# Simulator runs
# --------------------------------------------------------------------------

def simulator_kind(command):
    first = os.path.basename(shlex.split(command)[0])
    if first.startswith("verilator"):
        return "verilator"
    if first.startswith("iverilog"):
        return "iverilog"
    return "template"


def simulate(command, files, top, work, timeout):
    kind = simulator_kind(command)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) +
                     "\n")
    log = os.path.join(work, "simulation.log")
    if kind == "verilator":
        build = os.path.join(work, "obj")
        run_tool(shlex.split(command) +
                 ["--binary", "--timing", "-j", "4", "--top-module", top,
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
                  "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                  "--x-assign", "unique", "--timescale", "1ns/1ps",
                  "-Mdir", build, "-o", "simv",
                  "-f", file_list],
                 os.path.join(work, "build.log"), timeout)
        return run_tool([os.path.join(build, "simv"),
                         "+verilator+rand+reset+2", "+verilator+seed+7"],
                        log, timeout)
    if kind == "iverilog":
        image = os.path.join(work, "simv.vvp")
        run_tool(shlex.split(command) + ["-g2012", "-s", top, "-o", image,
                                         "-f", file_list],
                 os.path.join(work, "build.log"), timeout)
        return run_tool(["vvp", "-n", image], log, timeout)
    text = command
    if "{filelist}" not in text:
        text += " -f {filelist} --top {top}"
    text = text.replace("{filelist}", file_list).replace("{top}", top)
    return run_tool(shlex.split(text), log, timeout)


# --------------------------------------------------------------------------
# Netlists and benches
# --------------------------------------------------------------------------

def netlist_cells(modules, top):
    used = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                pending.append(cell)
            else:
                used.add(cell)
    return used


def model_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)",
                                read_text(path, "model file"), flags=re.M))
    return names


def testbench_ports(module, clocks, fixed):
    lines = []
    connections = []
    for name in module.port_order:
        if name not in module.ports:
            raise CheckError(f"port {name} of {module.name} has no direction")
        direction, span = module.ports[name]
        width = "" if span is None else f" [{span[0]}:{span[1]}]"
        if direction == "input":
            if name in clocks:
                connections.append(f"        .{name}({clocks[name]})")
                continue
            value = fixed.get(name, "0")
            lines.append(f"    logic{width} {name} = {value};")
        else:
            lines.append(f"    wire{width} {name};")
        connections.append(f"        .{name}({name})")
    return lines, connections
