#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py   Block power by cell group and module
# ==========================================================================

import argparse
import csv
import os
import re
import shlex
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from activity_window import WINDOWS, figure
from checklib import (TOKEN, CheckError, Verdict, absolute,
                      add_design_arguments, clean_name, design_variables,
                      expression_bits, liberty_cells, need_file,
                      parasitic_annotation, read_liberty, read_text,
                      read_verilog, run_main, run_tcl, run_tool, work_dir)

GROUPS = ("clock_buffers", "clock_gates", "register_clock", "register_data",
          "logic", "sram", "other_buffers", "spare")
GROUP_TITLES = {"clock_buffers": "clock buffers and inverters",
                "clock_gates": "clock gates",
                "register_clock": "register clock pins",
                "register_data": "register data",
                "logic": "logic",
                "sram": "SRAMs",
                "other_buffers": "other buffers and inverters",
                "spare": "spare cells"}
GROUP_HEADS = {"clock_buffers": "clk_buf", "clock_gates": "clk_gate",
               "register_clock": "reg_clk", "register_data": "reg_data",
               "logic": "logic", "sram": "sram", "other_buffers": "buf",
               "spare": "spare"}

MODULES = ("lanes=(g_lane\\[\\d+\\]|u_read)\\.",
           "banks=u_bank\\d+\\.",
           "refit=u_refit\\.",
           "residual=u_residual\\.",
           "argmax=u_argmax\\.",
           "intake=u_(intake|result)\\.",
           "link=u_link\\.",
           "ahb=u_ahb\\.",
           "seq=u_seq\\.")
REST = "top"

RULES = (
    "registers, clock gates, SRAMs and cells with a hierarchical name go "
    "to the module of their name",
    "a clock buffer or inverter is split over the modules of the register "
    "and SRAM clock pins below it, by count",
    "any other cell is split over the modules that its output reaches, "
    "equally over its load pins, a logic load passing its own split on, "
    "until register, clock gate or SRAM pins are met",
    "a cell whose output reaches only ports takes the split of the "
    "registers and SRAMs that drive it, and a cell with neither goes to "
    "top",
    "register clock pins are the internal power of each register in a "
    "second run with the activity of its other pins set to zero, and "
    "register data is the rest of its power",
    "clock net switching, register clock pin loads included, counts with "
    "the buffer or gate that drives the net",
    "spare cells, every instance of the spare map, form a group of their "
    "own under top, and are left out of the activity coverage and the "
    "register clock items",
    "a leaf clock buffer drives register or SRAM clock pins, and the "
    "clock pins that a buffer drives are those on its own output net")

# Upper ends of the fanout bins of the clock buffer histogram
FANOUT_BINS = (0, 3, 7, 11, 15, 19, 23, 31, 47, 63)

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def arguments():
    parser = argparse.ArgumentParser(
        prog="power_breakdown.py",
        description="Simulate the block's bench on a layout's netlist for "
                    "a load and an idle window, or read their activity, "
                    "and report the power by cell group and by module, "
                    "with the share of register clock cycles that the "
                    "clock gates remove.")
    add_design_arguments(parser)
    parser.add_argument("--verilog", required=True, metavar="V",
                        help="flat netlist of the layout, read for "
                             "connectivity and simulated by the bench")
    parser.add_argument("--scope", required=True,
                        help="instance path of the block in the bench, such "
                             "as omp_tb.dut")
    parser.add_argument("--module", action="append", metavar="NAME=REGEX",
                        help="module group and the start of its instance "
                             "names; repeat for each group (default: the "
                             "omp modules)")
    parser.add_argument("--clock-port", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--macro-cell", default="RM_*", metavar="PATTERN")
    parser.add_argument("--macro-count", type=int, default=6)
    parser.add_argument("--min-annotated", type=float, default=99.0,
                        metavar="PCT",
                        help="share of pins that the activity must cover")
    parser.add_argument("--top-groups", type=int, default=20, metavar="N",
                        help="register groups listed by their power")
    parser.add_argument("--spares", metavar="CSV",
                        help="spare map of the layout; its cells are judged "
                             "apart from the design's")
    parser.add_argument("--timer", default="openroad", metavar="CMD")
    parser.add_argument("--work", default="build/checks/power_breakdown",
                        metavar="DIR")
    parser.add_argument("--timeout", type=int, default=7200, metavar="S")
    parser.add_argument("--threads", type=int, default=4, metavar="N",
                        help="threads of the timer")

    given = parser.add_argument_group("activity read from files")
    given.add_argument("--load-activity", metavar="SAIF|VCD",
                       help="net activity of the load window")
    given.add_argument("--idle-activity", metavar="SAIF|VCD",
                       help="net activity of the idle window")

    bench = parser.add_argument_group("activity from the bench")
    bench.add_argument("--models", nargs="*", default=[], metavar="V",
                       help="cell and SRAM models, read before the netlist")
    bench.add_argument("--bench", nargs="*", default=[], metavar="SV",
                       help="bench files, read after the netlist")
    bench.add_argument("--bench-top", default="omp_tb")
    bench.add_argument("--load-test", default="workload")
    bench.add_argument("--idle-test", default="idle")
    bench.add_argument("--sim", metavar="CMD",
                       help="simulator command with {filelist} and {top}")
    bench.add_argument("--sim-activity", metavar="OPTIONS",
                       help="simulator options that write the net activity "
                            "of a scope as SAIF, with {saif}, {scope} and "
                            "{start}")
    bench.add_argument("--sim-tick-ps", type=float, default=1.0,
                       metavar="PS", help="time step of {start}")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Cell library
# --------------------------------------------------------------------------

class CellKind:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.bus_bits = {}
        self.capacitance = {}
        self.buffer = False


def bus_range(library, cell, group):
    types = {item.name(): item for item in library.children("type")}
    types.update({item.name(): item for item in cell.children("type")})
    kind = types.get(group.get("bus_type"))
    if kind is None or kind.get("bit_width") is None:
        raise CheckError(f"bus {group.name()} of {cell.name()} has no "
                         f"known bus_type")
    width = int(float(kind.get("bit_width")))
    first = int(float(kind.get("bit_from", width - 1)))
    last = int(float(kind.get("bit_to", 0)))
    step = -1 if first >= last else 1
    return [f"{group.name()}[{bit}]" for bit in range(first, last + step,
                                                       step)]


def read_cells(paths, macro_pattern):
    kinds = {}
    voltage = None
    for path in paths:
        library = read_liberty(path)
        if voltage is None and library.get("nom_voltage"):
            voltage = float(library.get("nom_voltage"))
        for name, cell in liberty_cells(library).items():
            kind = CellKind(name)
            for group in cell.groups:
                if group.kind == "pin":
                    bits = {pin: [pin] for pin in group.args}
                elif group.kind == "bus":
                    bits = {group.name(): bus_range(library, cell, group)}
                else:
                    continue
                direction = group.get("direction", "")
                for pin, pin_bits in bits.items():
                    kind.bus_bits[pin] = pin_bits
                    for bit in pin_bits:
                        if direction == "input":
                            kind.inputs.append(bit)
                        elif direction in ("output", "inout"):
                            kind.outputs.append(bit)
                        if group.get("clock") == "true":
                            kind.clock_pins.add(bit)
                        if group.get("capacitance"):
                            kind.capacitance[bit] = float(
                                group.get("capacitance"))
            kinds[name] = kind
            if re.fullmatch(macro_pattern.replace("*", ".*"), name):
                kind.kind = "macro"
            elif cell.get("clock_gating_integrated_cell"):
                kind.kind = "gate"
            elif cell.children("ff") or cell.children("latch") or \
                    cell.children("ff_bank") or cell.children("latch_bank"):
                kind.kind = "register"
            if kind.kind == "logic" and len(kind.inputs) == 1 and \
                    len(kind.outputs) == 1:
                pin = next(group for group in cell.children("pin")
                           if kind.outputs[0] in group.args)
                function = (pin.get("function") or "").replace(" ", "")
                source = kind.inputs[0]
                kind.buffer = function in (source, f"!{source}",
                                           f"!({source})", f"({source})")
    if voltage is None:
        raise CheckError("no Liberty gives nom_voltage")
    return kinds, voltage


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.inputs = set()
        self.outputs = set()

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = {"driver": None, "loads": []}
        return self.nets[name]


def read_design(path, kinds):
    modules = read_verilog([path])
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; a flat "
                         f"netlist is needed")
    module = next(iter(modules.values()))
    design = Design()
    design.top = module.name
    for name, (direction, _) in module.ports.items():
        for bit in module.bits(name):
            entry = design.net(bit)
            if direction == "input":
                design.inputs.add(bit)
                entry["driver"] = ("port", bit)
            else:
                design.outputs.add(bit)
                entry["loads"].append(("port", bit))
    for master, name, connections in module.instances:
        kind = kinds.get(master)
        if kind is None:
            raise CheckError(f"cell {master} of {name} is in no Liberty")
        pins = {}
        for pin, words in connections.items():
            if not isinstance(pin, str):
                raise CheckError(f"{name} is connected by position")
            if not words:
                continue
            bits = expression_bits(module, words)
            wanted = kind.bus_bits.get(pin)
            if wanted is None:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            if len(bits) != len(wanted):
                raise CheckError(f"{name}/{pin} joins {len(bits)} bits to "
                                 f"{len(wanted)}")
            for bit, net in zip(wanted, bits):
                if net.startswith("1'b"):
                    continue
                pins[bit] = net
                entry = design.net(net)
                if bit in kind.outputs:
                    entry["driver"] = (name, bit)
                else:
                    entry["loads"].append((name, bit))
        design.cells[name] = (kind, pins)
    return design


# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    tokens = saif_tokens(read_text(path, "SAIF"))
    path_now = []
    wanted = scope.split(".")
    nets = {}
    timescale = None
    duration = None
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            head = tokens[index + 1]
            if head == "INSTANCE":
                name = tokens[index + 2]
                if name == "(":
                    raise CheckError(f"{path}: an INSTANCE has no name")
                stack.append("INSTANCE")
                path_now.append(unescape(name))
                index += 3
                continue
            if head == "TIMESCALE":
                value, unit = tokens[index + 2], tokens[index + 3]
                if unit == ")":
                    found = re.fullmatch(r"(\d+)(\w+)", value)
                    value, unit = found.group(1), found.group(2)
                timescale = float(value) * {"s": 1.0, "ms": 1e-3,
                                            "us": 1e-6, "ns": 1e-9,
                                            "ps": 1e-12,
                                            "fs": 1e-15}[unit]
            elif head == "DURATION":
                duration = float(tokens[index + 2])
            elif head == "NET" and path_now == wanted:
                index = saif_nets(tokens, index + 2, nets, path)
                continue
            stack.append(head)
            index += 2
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                path_now.pop()
        index += 1
    if timescale is None or duration is None:
        raise CheckError(f"{path} gives no TIMESCALE or DURATION")
    if not nets:
        raise CheckError(f"{path} has no nets under the scope {scope}")
    return nets, duration * timescale


def saif_nets(tokens, index, nets, path):
    while tokens[index] == "(":
        name = unescape(tokens[index + 1])
        index += 2
        values = {}
        while tokens[index] == "(":
            values[tokens[index + 1]] = float(tokens[index + 2])
            if tokens[index + 3] != ")":
                raise CheckError(f"{path}: cannot read the net {name}")
            index += 4
        if tokens[index] != ")":
            raise CheckError(f"{path}: cannot read the net {name}")
        index += 1
        nets[name] = (values.get("T0", 0.0), values.get("T1", 0.0),
                      values.get("TX", 0.0), values.get("TC", 0.0))
    return index + 1


def read_vcd(path, scope):
    wanted = scope.split(".")
    scopes = []
    codes = defaultdict(list)
    unit = None
    text = read_text(path, "VCD")
    header, _, body = text.partition("$enddefinitions")
    for found in re.finditer(r"\$(\w+)(.*?)\$end", header, re.S):
        keyword, words = found.group(1), found.group(2).split()
        if keyword == "timescale":
            joined = "".join(words)
            parts = re.fullmatch(r"(\d+)(\w+)", joined)
            unit = float(parts.group(1)) * {"s": 1.0, "ms": 1e-3,
                                             "us": 1e-6, "ns": 1e-9,
                                             "ps": 1e-12,
                                             "fs": 1e-15}[parts.group(2)]
        elif keyword == "scope":
            scopes.append(words[1])
        elif keyword == "upscope":
            scopes.pop()
        elif keyword == "var" and scopes == wanted:
            width, code, name = int(words[1]), words[2], words[3]
            name = name.lstrip("\\")
            if width == 1:
                bits = [name if len(words) < 5 or words[4] == "$end" or
                        ":" in words[4] else name + words[4]]
            else:
                span = re.fullmatch(r"\[(\d+):(\d+)\]", words[4])
                high, low = int(span.group(1)), int(span.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in
                        range(high, low + step, step)]
            codes[code].append(bits)
    if unit is None:
        raise CheckError(f"{path} has no $timescale")
    if not codes:
        raise CheckError(f"{path} has no signals under the scope {scope}")
    state = {}
    for names in codes.values():
        for bits in names:
            for bit in bits:
                state[bit] = ["x", None, 0.0, 0.0, 0.0, 0]
    first = last = None
    now = None

    def change(bit, value):
        entry = state[bit]
        if entry[1] is not None:
            entry[{"0": 2, "1": 3}.get(entry[0], 4)] += now - entry[1]
        if entry[0] in "01" and value in "01" and value != entry[0]:
            entry[5] += 1
        entry[0] = value
        entry[1] = now

    for line in body.split("\n"):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:])
            first = now if first is None else first
            last = now
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
            if code not in codes or line[0] in "rR":
                continue
            for bits in codes[code]:
                padded = value.lower().rjust(len(bits),
                                             "0" if value[0] in "01"
                                             else value[0])
                for bit, digit in zip(bits, padded[-len(bits):]):
                    change(bit, digit)
        elif line[1:] in codes:
            for bits in codes[line[1:]]:
                change(bits[0], line[0].lower())
    if first is None or last == first:
        raise CheckError(f"{path} covers no time")
    nets = {}
    for bit, entry in state.items():
        now = last
        change(bit, entry[0])
        nets[bit] = (entry[2], entry[3], entry[4], float(entry[5]))
    return nets, (last - first) * unit


def read_activity(path, scope):
    need_file(path, "activity")
    with open(path, errors="replace") as handle:
        start = handle.read(200)
    if start.lstrip().startswith("(SAIFILE"):
        return read_saif(path, scope)
    return read_vcd(path, scope)


# Names are written as they stand where they can be, because OpenROAD's
# timer finds no register whose name holds a $ once the name is escaped.
def saif_name(name):
    if re.fullmatch(r"[\w$.\[\]]+", name):
        return name
    return re.sub(r"([^\w])", r"\\\1", name)


def write_pin_saif(path, design, nets, duration, scope, quiet):
    ticks = max(max(sum(values[:3]) for values in nets.values()), 1.0)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 fs)", f"(DURATION {round(duration * 1e15)})"]
    scale = duration * 1e15 / ticks

    def entry(pin, net, zero):
        t0, t1, tx, toggles = nets[net]
        return (f"({saif_name(pin)} (T0 {round(t0 * scale)}) "
                f"(T1 {round(t1 * scale)}) (TX {round(tx * scale)}) "
                f"(TC {0 if zero else int(toggles)}))")

    for name in scope.split("."):
        lines.append(f"(INSTANCE {saif_name(name)}")
    ports = [bit for bit in sorted(design.inputs | design.outputs)
             if bit in nets]
    lines.append("(NET")
    lines += [entry(bit, bit, False) for bit in ports]
    lines.append(")")
    for name, (kind, pins) in design.cells.items():
        known = [(pin, net) for pin, net in pins.items() if net in nets]
        if not known:
            continue
        silent = name in quiet
        lines.append(f"(INSTANCE {saif_name(name)}")
        lines.append("(NET")
        lines += [entry(pin, net, silent and pin not in kind.clock_pins)
                  for pin, net in known]
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(scope.split("."))
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Spare map
# --------------------------------------------------------------------------

def read_spares(path, design):
    lines = [line for line in read_text(path, "spare map").splitlines()
             if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "cell" not in rows[0] or "master" not in rows[0]:
        raise CheckError(f"{path} lists no spare cells with their cell "
                         f"and master columns")
    spares = set()
    missing = []
    changed = []
    for row in rows:
        name = row["cell"]
        if name in spares:
            raise CheckError(f"{path} lists {name} twice")
        spares.add(name)
        if name not in design.cells:
            missing.append(name)
        elif design.cells[name][0].name != row["master"]:
            changed.append(f"{name} is {design.cells[name][0].name}, "
                           f"not {row['master']}")
    if missing:
        raise CheckError(f"the spare map names {len(missing)} cells that the "
                         f"layout lacks ({', '.join(missing[:5])})")
    if changed:
        raise CheckError(f"the spare map gives {len(changed)} cells another "
                         f"master than the layout ({'; '.join(changed[:3])})")
    return spares


# --------------------------------------------------------------------------
# Routed wire length
# --------------------------------------------------------------------------

# Patches (RECT), vias and virtual steps add no length.
def route_lengths(path, wanted):
    units = None
    routes = {}
    section = False
    statement = None
    with open(need_file(path, "DEF"), errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                section = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if statement is None and words[0] == "-":
                name = clean_name(words[1])
                statement = [] if name in wanted else False
            if statement is not False and statement is not None:
                statement += TOKEN.findall(line)
            if words[-1].endswith(";"):
                if statement:
                    routes[clean_name(statement[1])] = path_length(statement)
                statement = None
    if units is None:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    return {name: value / units for name, value in routes.items()}


def path_length(words):
    total = 0.0
    routing = False
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER",
                                           "NOSHIELD")
            previous = None
            index += 3 if routing else 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            previous = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if word in ("VIRTUAL", "("):
            start = index + (2 if word == "VIRTUAL" else 1)
            end = words.index(")", start)
            values = words[start:end]
            if len(values) < 2:
                raise CheckError(f"cannot read the point {' '.join(values)} "
                                 f"of the net {words[1]}")
            if previous is None and "*" in values[:2]:
                raise CheckError(f"the net {words[1]} starts a path at "
                                 f"{' '.join(values)}")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None and word == "(":
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
            continue
        index += 1
    return total


# --------------------------------------------------------------------------
# Bench runs
# --------------------------------------------------------------------------

def bench_window(args, work, label, test):
    if not args.sim or not args.sim_activity:
        raise CheckError("the bench needs --sim and --sim-activity, or give "
                         "--load-activity and --idle-activity")
    for key in ("{filelist}", "{top}"):
        if key not in args.sim:
            raise CheckError(f"--sim lacks {key}")
    for key in ("{saif}", "{scope}", "{start}"):
        if key not in args.sim_activity:
            raise CheckError(f"--sim-activity lacks {key}")
    files = absolute(args.models + [args.verilog] + args.bench)
    for path in files:
        need_file(path, "bench file")

    # Window from a first run
    file_list = os.path.join(work, f"{label}_files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = args.sim.replace("{filelist}", file_list).replace(
        "{top}", args.bench_top)
    log = os.path.join(work, f"{label}_bench.log")
    text = run_tool(shlex.split(command) + [f"+test={test}"], log,
                    args.timeout)
    start_name, end_name = WINDOWS[label]
    start = figure(text, start_name, log)
    end = figure(text, end_name, log)
    if end <= start:
        raise CheckError(f"the {label} window ends at {end} ns, not after "
                         f"its start at {start} ns")
    print(f"WINDOW {label} {start:.0f} {end:.0f}", flush=True)

    # Second run, stopped at the window's end
    wrapper = os.path.join(work, f"{label}_window.sv")
    with open(wrapper, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n"
                     "module power_window;\n\n"
                     f"    {args.bench_top} bench ();\n\n"
                     "    initial begin\n"
                     f"        #{end};\n"
                     "        $finish;\n"
                     "    end\n\n"
                     "endmodule\n")
    window_list = os.path.join(work, f"{label}_window_files.f")
    with open(window_list, "w") as handle:
        handle.write("\n".join(files + [wrapper]) + "\n")
    if not args.scope.startswith(args.bench_top + "."):
        raise CheckError(f"--scope {args.scope} does not start with "
                         f"{args.bench_top}.")
    scope = "power_window.bench" + args.scope[len(args.bench_top):]
    saif = os.path.join(work, f"{label}_nets.saif")
    if os.path.exists(saif):
        os.remove(saif)
    ticks = round(start * 1000.0 / args.sim_tick_ps)
    options = args.sim_activity.replace("{saif}", saif).replace(
        "{scope}", scope).replace("{start}", str(ticks))
    command = args.sim.replace("{filelist}", window_list).replace(
        "{top}", "power_window")
    run_tool(shlex.split(command) + shlex.split(options) + [f"+test={test}"],
             os.path.join(work, f"{label}_window.log"), args.timeout)
    nets, duration = read_saif(need_file(saif, f"{label} activity"), scope)
    length = (end - start) * 1e-9
    if abs(duration - length) > 1e-3 * length:
        raise CheckError(f"the {label} activity spans {duration * 1e9:.1f} "
                         f"ns, not the window's {length * 1e9:.1f} ns; "
                         f"check --sim-tick-ps")
    return nets, duration, (start, end)


# --------------------------------------------------------------------------
# Attribution
# --------------------------------------------------------------------------

def module_patterns(args):
    patterns = []
    for item in args.module or MODULES:
        if "=" not in item:
            raise CheckError(f"--module wants NAME=REGEX, got {item}")
        name, pattern = item.split("=", 1)
        patterns.append((name, re.compile(pattern)))
    if REST in [name for name, _ in patterns]:
        raise CheckError(f"the module name {REST} is kept for the rest")
    return patterns


def named_module(patterns, name):
    for module, pattern in patterns:
        if pattern.match(name):
            return module
    return None


def clock_network(design, clock_ports):
    root = {}
    pending = deque()
    for port in clock_ports:
        if port not in design.inputs:
            raise CheckError(f"clock port {port} is not an input of "
                             f"{design.top}")
        root[port] = port
        pending.append(port)
    clock_cells = set()
    while pending:
        net = pending.popleft()
        for name, pin in design.nets[net]["loads"]:
            if name == "port":
                continue
            kind, pins = design.cells[name]
            if kind.kind in ("register", "macro"):
                continue
            if kind.kind == "gate" and pin not in kind.clock_pins:
                continue
            clock_cells.add(name)
            for output in kind.outputs:
                target = pins.get(output)
                if target is not None and target not in root:
                    root[target] = root[net]
                    pending.append(target)
    return root, clock_cells


def sink_split(design, patterns, clock_cells, clock_nets):
    memo = {}

    def below(net):
        if net in memo:
            return memo[net]
        counts = defaultdict(float)
        for name, pin in design.nets[net]["loads"]:
            if name == "port":
                continue
            kind, pins = design.cells[name]
            if name in clock_cells:
                for output in kind.outputs:
                    if output in pins:
                        for module, count in below(pins[output]).items():
                            counts[module] += count
            elif pin in kind.clock_pins:
                counts[named_module(patterns, name) or REST] += 1.0
        memo[net] = counts
        return counts

    sys.setrecursionlimit(max(10000, 4 * len(clock_cells) + 1000))
    splits = {}
    for name in clock_cells:
        kind, pins = design.cells[name]
        counts = defaultdict(float)
        for output in kind.outputs:
            if output in pins and pins[output] in clock_nets:
                for module, count in below(pins[output]).items():
                    counts[module] += count
        splits[name] = normalized(counts)
    return splits


def normalized(counts):
    total = sum(counts.values())
    if total <= 0.0:
        return {}
    return {module: value / total for module, value in counts.items()}


def add_into(target, split):
    for module, share in split.items():
        target[module] += share


def logic_split(design, patterns, skip):
    logic = [name for name in design.cells if name not in skip]
    logic_set = set(logic)
    fixed = {}
    for name, (kind, _) in design.cells.items():
        if kind.kind in ("register", "macro", "gate"):
            fixed[name] = {named_module(patterns, name) or REST: 1.0}

    # Order of the logic cells from inputs to outputs
    fanin = {name: set() for name in logic}
    fanout = {name: set() for name in logic}
    for name in logic:
        kind, pins = design.cells[name]
        for pin in kind.inputs:
            net = pins.get(pin)
            driver = design.nets[net]["driver"] if net else None
            if driver and driver[0] in logic_set:
                fanin[name].add(driver[0])
                fanout[driver[0]].add(name)
    waiting = {name: len(fanin[name]) for name in logic}
    order = deque(name for name in logic if waiting[name] == 0)
    sorted_cells = []
    while order:
        name = order.popleft()
        sorted_cells.append(name)
        for after in fanout[name]:
            waiting[after] -= 1
            if waiting[after] == 0:
                order.append(after)
    looped = [name for name in logic if waiting[name] > 0]
    sorted_cells += looped

    # Modules that drive each cell
    backward = {}
    for name in sorted_cells:
        kind, pins = design.cells[name]
        counts = defaultdict(float)
        for pin in kind.inputs:
            net = pins.get(pin)
            driver = design.nets[net]["driver"] if net else None
            if not driver or driver[0] == "port":
                continue
            add_into(counts, fixed.get(driver[0]) or
                     backward.get(driver[0], {}))
        backward[name] = normalized(counts)

    # Modules that each cell reaches
    forward = {}
    for name in reversed(sorted_cells):
        kind, pins = design.cells[name]
        counts = defaultdict(float)
        for output in kind.outputs:
            net = pins.get(output)
            if net is None:
                continue
            for load, _ in design.nets[net]["loads"]:
                if load == "port":
                    add_into(counts, backward[name])
                elif load in fixed:
                    add_into(counts, fixed[load])
                elif load in forward:
                    add_into(counts, forward[load])
        forward[name] = normalized(counts)

    splits = {}
    for name in logic:
        own = named_module(patterns, name)
        if own:
            splits[name] = {own: 1.0}
        else:
            splits[name] = forward[name] or backward[name] or {REST: 1.0}
    return splits, len(looped)


# --------------------------------------------------------------------------
# Timer output
# --------------------------------------------------------------------------

def split_runs(output):
    runs = {}
    label = None
    for line in output.splitlines():
        found = re.match(r"^RUN (\S+)$", line)
        if found:
            label = found.group(1)
            runs[label] = []
        elif label:
            runs[label].append(line)
    return runs


def timer_groups(lines, label):
    groups = {}
    for line in lines:
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational",
                                            "Clock", "Macro", "Pad",
                                            "Total") and \
                all(re.fullmatch(NUMBER, word) for word in words[1:5]):
            groups[words[0]] = float(words[4])
    missing = [name for name in ("Sequential", "Combinational", "Clock",
                                 "Macro", "Total") if name not in groups]
    if missing:
        raise CheckError(f"the {label} power report lacks "
                         f"{', '.join(missing)}")
    return groups


def annotation(lines, label):
    counts = {}
    pins = []
    listing = False
    for line in lines:
        if line.startswith("Group"):
            break
        if line.strip() == "Unannotated pins:":
            listing = True
            continue
        if listing:
            found = re.fullmatch(r" (\S+)", line)
            if not found:
                raise CheckError(f"cannot read the {label} run's unannotated "
                                 f"pin line: {line[:80]}")
            pins.append(found.group(1))
            continue
        found = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if found:
            counts[found.group(1)] = int(found.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"the {label} run gives no activity annotation "
                         f"summary")
    if len(pins) != counts["unannotated"]:
        raise CheckError(f"the {label} run counts {counts['unannotated']} "
                         f"unannotated pins and lists {len(pins)}")
    return counts, pins


def pin_instance(pin):
    return clean_name(pin.rsplit("/", 1)[0]) if "/" in pin else None


def read_instances(path, label):
    powers = {}
    for number, line in enumerate(read_text(path, f"{label} instance "
                                                  f"table").splitlines()):
        words = line.split("\t")
        if len(words) != 4 or not all(re.fullmatch(NUMBER, word)
                                      for word in words[1:]):
            raise CheckError(f"cannot read line {number + 1} of {path}: "
                             f"{line[:80]}")
        powers[words[0]] = tuple(float(word) for word in words[1:])
    return powers


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{value * 100.0:.1f}"


def report_tables(verdict, results, gated, module_names):
    load_total = sum(results["load"].values())
    idle_total = sum(results["idle"].values())
    rows = []
    for group in GROUPS:
        load = sum(value for (part, _), value in results["load"].items()
                   if part == group)
        idle = sum(value for (part, _), value in results["idle"].items()
                   if part == group)
        rows.append([GROUP_TITLES[group], milliwatts(load),
                     percent(load / max(load_total, 1e-30)),
                     milliwatts(idle)])
    rows.append(["total", milliwatts(load_total), "100.0",
                 milliwatts(idle_total)])
    verdict.table("power by group (mW)",
                  ["group", "load", "load_pct", "idle"], rows)

    for label in ("load", "idle"):
        table = results[label]
        rows = []
        for module in module_names:
            values = [table.get((group, module), 0.0) for group in GROUPS]
            rows.append([module] + [milliwatts(value) for value in values] +
                        [milliwatts(sum(values))])
        sums = [sum(table.get((group, module), 0.0)
                    for module in module_names) for group in GROUPS]
        rows.append(["total"] + [milliwatts(value) for value in sums] +
                    [milliwatts(sum(sums))])
        verdict.table(f"{label} power by module and group (mW)",
                      ["module"] + [GROUP_HEADS[group] for group in GROUPS] +
                      ["total"], rows)

    rows = []
    for module in module_names:
        load = gated["load"].get(module, [])
        idle = gated["idle"].get(module, [])
        if not load:
            continue
        rows.append([module, len(load),
                     percent(sum(load) / len(load)),
                     percent(sum(idle) / max(len(idle), 1))])
    every_load = [share for values in gated["load"].values()
                  for share in values]
    every_idle = [share for values in gated["idle"].values()
                  for share in values]
    rows.append(["all", len(every_load),
                 percent(sum(every_load) / max(len(every_load), 1)),
                 percent(sum(every_idle) / max(len(every_idle), 1))])
    verdict.table("register clock cycles removed by the gates (%)",
                  ["module", "registers", "load", "idle"], rows)


def register_groups(verdict, registers, powers, gated_of, count):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in registers:
        key = re.sub(r"\[\d+\]", "[*]", name).split("$")[0]
        clock_part = powers["load_quiet"][name][0]
        entry = groups[key]
        entry[0] += 1
        entry[1] += gated_of.get(name, 0.0)
        entry[2] += clock_part
        entry[3] += sum(powers["load"][name]) - clock_part
    ranked = sorted(groups.items(),
                    key=lambda item: -item[1][2] - item[1][3])[:count]
    rows = [[key, number, percent(gated / number), milliwatts(clock_part),
             milliwatts(data_part)]
            for key, (number, gated, clock_part, data_part) in ranked]
    verdict.table(f"load: the {len(rows)} register groups of most power "
                  f"(mW)",
                  ["registers", "count", "gated_pct", "reg_clk",
                   "reg_data"], rows)


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

def clock_pin_loads(design, net):
    counts = defaultdict(int)
    for name, pin in design.nets[net]["loads"]:
        if name == "port":
            continue
        kind, _ = design.cells[name]
        if pin not in kind.clock_pins and kind.kind != "logic":
            continue
        counts[kind.kind if kind.kind != "logic" else "buffer"] += 1
    return counts


def fanout_bin(count):
    low = 0
    for high in FANOUT_BINS:
        if count <= high:
            return f"{low}" if low == high else f"{low}-{high}"
        low = high + 1
    return f"{low}+"


def report_clock_tree(verdict, design, group_of, root, powers, def_file):
    drivers = {}
    for net in root:
        driver = design.nets[net]["driver"]
        drivers[net] = driver[0] if driver and driver[0] != "port" else None

    # Buffers by the clock pins they drive
    kinds = {}
    sinks = {}
    for net, name in drivers.items():
        if name is None or group_of[name] != "clock_buffers":
            continue
        loads = clock_pin_loads(design, net)
        sinks[name] = loads["register"] + loads["macro"] + loads["gate"]
        kinds[name] = "leaf" if loads["register"] + loads["macro"] else \
            "other"
    bins = [fanout_bin(high) for high in FANOUT_BINS] + \
        [f"{FANOUT_BINS[-1] + 1}+"]
    histogram = {label: defaultdict(int) for label in ("leaf", "other")}
    for name, kind in kinds.items():
        histogram[kind][fanout_bin(sinks[name])] += 1
    verdict.table("clock buffers by the register, gate and SRAM clock pins "
                  "on their output",
                  ["clock_pins", "leaf", "other"],
                  [[label, histogram["leaf"][label],
                    histogram["other"][label]] for label in bins])
    leaves = [sinks[name] for name, kind in kinds.items() if kind == "leaf"]
    if leaves:
        verdict.note(f"{len(leaves)} leaf buffers drive {sum(leaves)} clock "
                     f"pins, {sum(leaves) / len(leaves):.1f} on average and "
                     f"{max(leaves)} at most")

    # Routed length of the clock nets by their driver
    lengths = {}
    if def_file:
        lengths = route_lengths(def_file, set(root))
        unrouted = sorted(net for net in root if not lengths.get(net))
        if unrouted:
            verdict.note(f"{len(unrouted)} of {len(root)} clock nets have no "
                         f"routed path in the DEF ({', '.join(unrouted[:5])})")
    else:
        verdict.note("no clock wire length: the layout was not given as a "
                     "DEF")

    # Power and wire by driver
    rows = []
    totals = [0, 0, 0.0, 0.0, 0.0]
    for title, chosen in (
            ("leaf buffers",
             lambda name: name and kinds.get(name) == "leaf"),
            ("other buffers",
             lambda name: name and kinds.get(name) == "other"),
            ("clock gates",
             lambda name: name and group_of[name] == "clock_gates"),
            ("ports and other drivers",
             lambda name: not name or group_of[name] not in
             ("clock_buffers", "clock_gates"))):
        cells = sorted({name for name in drivers.values()
                        if name and chosen(name)})
        nets = [net for net, name in drivers.items() if chosen(name)]
        pins = sum(sum(clock_pin_loads(design, net)[kind]
                       for kind in ("register", "macro", "gate"))
                   for net in nets)
        values = [len(cells), pins,
                  sum(lengths.get(net, 0.0) for net in nets),
                  sum(sum(powers["load"][name]) for name in cells),
                  sum(sum(powers["idle"][name]) for name in cells)]
        totals = [total + value for total, value in zip(totals, values)]
        rows.append([title, values[0], values[1],
                     f"{values[2]:.0f}" if def_file else "-",
                     milliwatts(values[3]), milliwatts(values[4])])
    rows.append(["total", totals[0], totals[1],
                 f"{totals[2]:.0f}" if def_file else "-",
                 milliwatts(totals[3]), milliwatts(totals[4])])
    verdict.table("clock tree by driver of each clock net (wire in um, "
                  "power in mW)",
                  ["driver", "cells", "clock_pins", "wire_um", "load",
                   "idle"], rows)
    if def_file:
        verdict.figure("clock_wire_um", totals[2], 0)
    for label in ("load", "idle"):
        verdict.figure(f"{label}_leaf_buffer_mw",
                       sum(sum(powers[label][name]) for name, kind in
                           kinds.items() if kind == "leaf") * 1e3, 4)


def main():
    args = arguments()
    verdict = Verdict("power_breakdown")
    work = work_dir(args.work)
    patterns = module_patterns(args)
    variables = design_variables(args)

    kinds, voltage = read_cells(args.liberty, args.macro_cell)
    design = read_design(need_file(args.verilog, "netlist"), kinds)
    print(f"note power_breakdown: {len(design.cells)} cells and "
          f"{len(design.nets)} nets in {design.top}", flush=True)
    spares = read_spares(args.spares, design) if args.spares else set()
    if args.spares:
        verdict.note(f"{len(spares)} spare cells from {args.spares}")
    registers = [name for name, (kind, _) in design.cells.items()
                 if kind.kind == "register" and name not in spares]

    # Activity of both windows
    activity = {}
    for label, test, given in (("load", args.load_test, args.load_activity),
                               ("idle", args.idle_test, args.idle_activity)):
        if given:
            nets, duration = read_activity(given, args.scope)
            window = None
        else:
            nets, duration, window = bench_window(args, work, label, test)
        activity[label] = (nets, duration, window)
        missing = [net for net in design.nets if net not in nets]
        verdict.expect(not missing,
                       f"{label} activity names all {len(design.nets)} nets",
                       f"{label} activity lacks {len(missing)} of "
                       f"{len(design.nets)} nets ({', '.join(missing[:5])})")
        unknown_time = sum(nets[net][2] for net in design.nets
                           if net in nets)
        total_time = sum(sum(nets[net][:3]) for net in design.nets
                         if net in nets)
        verdict.note(f"{label} window {duration * 1e9:.1f} ns, nets unknown "
                     f"for {100.0 * unknown_time / max(total_time, 1e-30):.3f}"
                     f"% of net time")

    # Pin activity files, each also with the registers' data pins quiet
    runs = []
    tables = {}
    for label in ("load", "idle"):
        nets, duration, _ = activity[label]
        for variant, quiet in (("", set()), ("_quiet", set(registers))):
            name = label + variant
            saif = os.path.join(work, f"{name}_pins.saif")
            write_pin_saif(saif, design, nets, duration, args.scope, quiet)
            tables[name] = os.path.join(work, f"{name}_instances.tsv")
            runs += [name, absolute(saif), absolute(tables[name])]
    # The layout's SDC names the slow library in its driving cells, so the
    # copy read here takes them from the corner's own Liberty.
    sdc = os.path.join(work, "power.sdc")
    with open(sdc, "w") as handle:
        handle.write(re.sub(r"(set_driving_cell\b[^\n]*?) -library \S+",
                            r"\1", read_text(args.sdc, "SDC")))

    # The timer counts the spare cells' pins itself, so that they can be
    # taken off its annotation summary.
    spare_list = ""
    if spares:
        spare_list = os.path.join(work, "spare_cells.txt")
        with open(spare_list, "w") as handle:
            handle.write("\n".join(re.sub(r"([\[\]])", r"\\\1", name)
                                   for name in sorted(spares)) + "\n")
    variables.update(runs=runs, scope=args.scope.replace(".", "/"),
                     sdc=absolute(sdc), spares=absolute(spare_list))
    output = run_tcl(args.timer, work, "power", variables,
                     "power_breakdown.tcl", args.timeout, args.threads)
    parasitic_annotation(output, "power run")
    run_lines = split_runs(output)
    spare_rows = [line.split() for line in output.splitlines()
                  if line.startswith("SPARE_PINS ")]
    if len(spare_rows) != 1 or len(spare_rows[0]) != 3 or \
            int(spare_rows[0][1]) != len(spares):
        raise CheckError(f"the timer found {spare_rows} spare cells and "
                         f"pins, expected {len(spares)} cells")
    spare_pins = int(spare_rows[0][2])

    powers = {}
    groups_of_timer = {}
    for name in tables:
        if name not in run_lines:
            raise CheckError(f"the timer printed no RUN {name}")
        counts, unannotated_pins = annotation(run_lines[name], name)
        annotated = counts.get("saif", 0)
        pins = sum(counts.values())
        others = [pin for pin in unannotated_pins
                  if pin_instance(pin) not in spares]
        if spares:
            if set(counts) - {"saif", "unannotated"}:
                raise CheckError(f"the {name} run counts pins as "
                                 f"{', '.join(sorted(counts))}, so the "
                                 f"spare cells' share cannot be told")
            spare_open = len(unannotated_pins) - len(others)
            if spare_open > spare_pins or spare_pins - spare_open > annotated:
                raise CheckError(f"the {name} run lists {spare_open} "
                                 f"unannotated pins of {spare_pins} spare "
                                 f"pins, against {annotated} annotated")
            annotated -= spare_pins - spare_open
            pins -= spare_pins
        share = 100.0 * annotated / max(pins, 1)
        left_out = (f", {spare_pins} pins of {len(spares)} spare cells left "
                    f"out" if spares else "")
        verdict.expect(share >= args.min_annotated,
                       f"{name} activity covers {share:.2f}% of "
                       f"{pins} pins{left_out}",
                       f"{name} activity covers {share:.2f}% of pins "
                       f"({annotated} of {pins}{left_out}), below "
                       f"{args.min_annotated}%; check --scope (unannotated: "
                       f"{', '.join(others[:5])})")
        groups_of_timer[name] = timer_groups(run_lines[name], name)
        powers[name] = read_instances(tables[name], name)
        total = sum(sum(values) for values in powers[name].values())
        reported = groups_of_timer[name]["Total"]
        verdict.expect(abs(total - reported) <= 1e-3 * max(reported, 1e-12),
                       f"{name} instances sum to the timer's "
                       f"{reported * 1e3:.4f} mW",
                       f"{name} instances sum to {total * 1e3:.4f} mW, the "
                       f"timer reports {reported * 1e3:.4f} mW")
    for name, table in powers.items():
        absent = [cell for cell in design.cells if cell not in table]
        if absent:
            raise CheckError(f"the {name} table lacks {len(absent)} cells "
                             f"({', '.join(absent[:5])})")

    # Cell groups
    root, clock_cells = clock_network(design, args.clock_port)
    group_of = {}
    macros = []
    for name, (kind, pins) in design.cells.items():
        if name in spares:
            group_of[name] = "spare"
        elif kind.kind == "macro":
            group_of[name] = "sram"
            macros.append(name)
        elif kind.kind == "gate":
            group_of[name] = "clock_gates"
        elif kind.kind == "register":
            group_of[name] = "register"
        elif name in clock_cells:
            group_of[name] = "clock_buffers"
        elif kind.buffer:
            group_of[name] = "other_buffers"
        else:
            group_of[name] = "logic"
    verdict.expect(len(macros) == args.macro_count,
                   f"{len(macros)} SRAMs",
                   f"{len(macros)} instances match {args.macro_cell}, "
                   f"expected {args.macro_count}")
    odd = sorted(name for name in clock_cells
                 if group_of[name] == "clock_buffers" and
                 not design.cells[name][0].buffer)
    if odd:
        verdict.note(f"{len(odd)} cells on clock nets are not buffers or "
                     f"inverters and count as clock buffers "
                     f"({', '.join(odd[:5])})")

    # Register clocks
    unclocked = []
    clock_of = {}
    for name in registers:
        kind, pins = design.cells[name]
        nets = [pins[pin] for pin in kind.clock_pins if pin in pins]
        if len(nets) != 1 or nets[0] not in root:
            unclocked.append(name)
        else:
            clock_of[name] = nets[0]
    verdict.expect(not unclocked,
                   f"every one of {len(registers)} registers is clocked "
                   f"from {' or '.join(args.clock_port)}",
                   f"{len(unclocked)} registers have no clock from "
                   f"{' or '.join(args.clock_port)} "
                   f"({', '.join(unclocked[:5])})")

    # A clock net that is unknown makes its gated share meaningless
    for label in ("load", "idle"):
        nets = activity[label][0]
        unknown = sorted({net for net in clock_of.values()
                          if nets.get(net, (0.0, 0.0, 1.0, 0.0))[2] >
                          0.01 * sum(nets.get(net, (0.0, 0.0, 1.0, 0.0))[:3])})
        verdict.expect(not unknown,
                       f"every register clock net is known in the {label} "
                       f"window",
                       f"{len(unknown)} register clock nets are unknown for "
                       f"over 1% of the {label} window "
                       f"({', '.join(unknown[:5])})")

    # Modules
    clock_splits = sink_split(design, patterns, clock_cells, set(root))
    skip = set(clock_cells) | set(registers) | set(macros) | spares | \
        {name for name in design.cells if design.cells[name][0].kind == "gate"}
    splits, looped = logic_split(design, patterns, skip)
    if looped:
        verdict.note(f"{looped} cells sit in combinational loops and are "
                     f"split by what they reach after the loop is cut")
    for name in design.cells:
        if name in spares:
            splits[name] = {REST: 1.0}
        elif name in clock_cells and design.cells[name][0].kind != "gate":
            splits[name] = clock_splits[name] or {REST: 1.0}
        elif name not in splits:
            splits[name] = {named_module(patterns, name) or REST: 1.0}
    module_names = [name for name, _ in patterns] + [REST]
    counts = defaultdict(int)
    for name in registers:
        counts[next(iter(splits[name]))] += 1
    empty = [name for name, _ in patterns if counts[name] == 0]
    verdict.expect(not empty,
                   "every module group holds registers",
                   f"no register matches the module group "
                   f"{', '.join(empty)}; check --module")

    # Power by group and module
    results = {}
    for label in ("load", "idle"):
        full = powers[label]
        quiet = powers[label + "_quiet"]
        changed = [name for name in design.cells
                   if group_of[name] != "register" and
                   abs(sum(full[name]) - sum(quiet[name])) >
                   1e-6 * max(sum(full[name]), 1e-12) + 1e-15]
        verdict.expect(not changed,
                       f"the {label} run with quiet register pins moves "
                       f"only register power",
                       f"the {label} run with quiet register pins moves "
                       f"the power of {len(changed)} other cells "
                       f"({', '.join(changed[:5])})")
        table = defaultdict(float)
        for name, group in group_of.items():
            total = sum(full[name])
            parts = {group: total}
            if group == "register":
                clock_part = quiet[name][0]
                parts = {"register_clock": clock_part,
                         "register_data": total - clock_part}
            for part, value in parts.items():
                for module, share in splits[name].items():
                    table[(part, module)] += value * share
        results[label] = table

    # Clock pin loads of the registers
    pin_load = {}
    for label in ("load", "idle"):
        nets, duration, _ = activity[label]
        total = 0.0
        for name in registers:
            kind, pins = design.cells[name]
            for pin in kind.clock_pins:
                if pin in pins:
                    toggles = nets.get(pins[pin], (0, 0, 0, 0.0))[3]
                    total += 0.5 * kind.capacitance.get(pin, 0.0) * 1e-12 * \
                        voltage ** 2 * toggles / duration
        pin_load[label] = total

    # Share of clock cycles removed by the gates
    gated = {}
    gated_of = {}
    for label in ("load", "idle"):
        nets, _, _ = activity[label]
        by_module = defaultdict(list)
        for name in registers:
            if name not in clock_of:
                continue
            net = clock_of[name]
            root_toggles = nets.get(root[net], (0, 0, 0, 0.0))[3]
            if root_toggles <= 0:
                raise CheckError(f"clock port {root[net]} does not toggle "
                                 f"in the {label} window")
            share = 1.0 - nets.get(net, (0, 0, 0, 0.0))[3] / root_toggles
            by_module[next(iter(splits[name]))].append(share)
            if label == "load":
                gated_of[name] = share
        gated[label] = by_module

    # Report
    for line in RULES:
        print(f"RULE {line}", flush=True)
    for label in ("load", "idle"):
        window = activity[label][2]
        if window:
            print(f"note power_breakdown: {label} window {window[0]:.0f} to "
                  f"{window[1]:.0f} ns of the bench run", flush=True)
    report_tables(verdict, results, gated, module_names)
    register_groups(verdict, registers, powers, gated_of, args.top_groups)
    report_clock_tree(verdict, design, group_of, root, powers, args.def_file)

    rows = []
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        rows.append([name.lower()] +
                    [milliwatts(groups_of_timer[label][name])
                     for label in ("load", "idle")])
    verdict.table("timer's own groups (mW)", ["group", "load", "idle"], rows)
    for label in ("load", "idle"):
        clock_switching = sum(powers[label][name][1] for name in design.cells
                              if group_of[name] in ("clock_buffers",
                                                    "clock_gates"))
        verdict.note(f"{label}: clock nets switch "
                     f"{clock_switching * 1e3:.3f} mW in the cells that "
                     f"drive them, {pin_load[label] * 1e3:.3f} mW of it "
                     f"into register clock pins (Liberty capacitance at "
                     f"{voltage} V)")
        verdict.figure(f"{label}_power_mw",
                       sum(results[label].values()) * 1e3, 4)
    buffers = [name for name in clock_cells
               if design.cells[name][0].kind != "gate"]
    sinks = sum(1 for name, (kind, pins) in design.cells.items()
                if kind.kind in ("register", "macro")
                for pin in kind.clock_pins if pins.get(pin) in root)
    verdict.note(f"{len(buffers)} clock buffers and inverters and "
                 f"{list(group_of.values()).count('clock_gates')} clock "
                 f"gates drive {sinks} register and SRAM clock pins")
    cells_by_group = defaultdict(int)
    for name, group in group_of.items():
        cells_by_group[group] += 1
    verdict.note("cells by group: " + ", ".join(
        f"{group} {count}" for group, count in sorted(cells_by_group.items())))
    return verdict.finish()


if __name__ == "__main__":
    run_main("power_breakdown", main)
