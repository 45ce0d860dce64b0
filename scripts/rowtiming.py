# ==========================================================================
# rowtiming.py   Row inputs and timer runs of the row checks
# ==========================================================================

import math
import os
import re
from collections import namedtuple

from checklib import (CheckError, absolute, corner_map, expression_bits,
                      marker_lines, need_file, parasitic_annotation,
                      read_text, read_verilog, run_tcl)

SIGNOFF_SDC_SOURCE = re.compile(r"^\s*source\s+\S*signoff/sdc\.tcl\s*$", re.M)
AT_MEAN = re.compile(r"\[\s*at_mean_arrival\s+([^\]\s]+)\s*\]")
MEAN_NUMBER = re.compile(r"\[\s*mean_clock_arrival\s+[^\]]*\]")
LIBRARY_NAME = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)", re.M)
NOM_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)", re.M)

DELAYS = ("max", "min")

# A pin that the path passes on its clock side has no data edge.
EDGES = ("rise", "fall", "none")

PortPath = namedtuple("PortPath", "slack start end edge bound")
WorstPath = namedtuple("WorstPath", "slack role start end")
RowRun = namedtuple("RowRun", "ports clocked worst means libraries")


def add_row_arguments(parser, modes=False):
    parser.add_argument("--top-netlist", required=True, metavar="V")
    parser.add_argument("--top", required=True, help="row module")
    parser.add_argument("--block-netlist", nargs="+", required=True,
                        metavar="V")
    parser.add_argument("--block", required=True, help="block module")
    parser.add_argument("--kit-lib", action="append", required=True,
                        metavar="CORNER=LIB",
                        help="cell and macro Liberty, repeated per file")
    parser.add_argument("--block-spef", action="append", required=True,
                        metavar="CORNER=SPEF")
    parser.add_argument("--row-spef", action="append", required=True,
                        metavar="CORNER=SPEF")
    if modes:
        parser.add_argument("--mode", action="append", required=True,
                            metavar="MODE=SDC",
                            help="row constraints of one mode, repeated per "
                                 "mode")
    else:
        parser.add_argument("--sdc", required=True, help="row constraints")
    parser.add_argument("--instances", nargs="+", metavar="NAME",
                        help="instances whose ports are reported; default "
                             "every instance of the block")
    parser.add_argument("--clock-port", nargs="*", default=["clk", "hclk"],
                        help="block ports left out of the port list")
    parser.add_argument("--lef", nargs="*", default=[], metavar="LEF",
                        help="read first in the flat run, for a timer that "
                             "needs them")
    parser.add_argument("--timer", default="sta", metavar="CMD",
                        help="timer of the flat run")
    parser.add_argument("--hier", action="store_true",
                        help="link with -hier, so that each instance's SPEF "
                             "joins the row's nets at its ports")
    parser.add_argument("--timeout", type=int, default=3600, metavar="S")


def row_inputs(args, corners_wanted=None):
    kit = corner_map(args.kit_lib, "--kit-lib")
    block_spef = corner_map(args.block_spef, "--block-spef")
    row_spef = corner_map(args.row_spef, "--row-spef")
    corners = corners_wanted or sorted(kit)
    for corner in corners:
        for option, table in (("--kit-lib", kit), ("--block-spef", block_spef),
                              ("--row-spef", row_spef)):
            if corner not in table:
                raise CheckError(f"corner {corner} has no {option}")
        for path in kit[corner] + block_spef[corner] + row_spef[corner]:
            need_file(path)
        corner_voltage(corner, kit[corner])
    modules = read_verilog([args.top_netlist])
    if args.top not in modules:
        raise CheckError(f"module {args.top} is not in {args.top_netlist}")
    for path in args.block_netlist:
        need_file(path, "netlist")
    instances = [name for cell, name, _ in modules[args.top].instances
                 if cell == args.block]
    if len(instances) < 2:
        raise CheckError(f"{args.top} holds {len(instances)} instances of "
                         f"{args.block}, the row needs two or more")
    if args.instances:
        unknown = sorted(set(args.instances) - set(instances))
        if unknown:
            raise CheckError(f"not instances of {args.block}: "
                             f"{', '.join(unknown)}")
    return corners, kit, block_spef, row_spef, instances, modules[args.top]


def row_modes(args):
    modes = corner_map(args.mode, "--mode")
    for mode, paths in modes.items():
        if len(paths) != 1:
            raise CheckError(f"mode {mode} is given {len(paths)} times")
    return {mode: paths[0] for mode, paths in modes.items()}


# --------------------------------------------------------------------------
# Liberty of one corner
# --------------------------------------------------------------------------

def liberty_header(path):
    with open(need_file(path, "Liberty"), errors="replace") as handle:
        head = handle.read(65536)
    name = LIBRARY_NAME.search(head)
    voltage = NOM_VOLTAGE.search(head)
    if not name or not voltage:
        raise CheckError(f"{path} has no library name or nom_voltage in its "
                         f"header")
    return name.group(1), float(voltage.group(1))


# The timer links each cell to the first library that holds it, so a
# second corner's files in one session would be read and silently unused.
def corner_voltage(corner, paths):
    found = {path: liberty_header(path)[1] for path in paths}
    first = paths[0]
    for path, voltage in found.items():
        if abs(voltage - found[first]) > 1e-6:
            raise CheckError(f"{corner}: {path} is characterized at "
                             f"{voltage:g} V and {first} at "
                             f"{found[first]:g} V, so the corner mixes "
                             f"libraries")
    return found[first]


def port_sdc(path, work, name="port_clocks"):
    text = read_text(path, "SDC")
    if "-reference_pin" in text:
        raise CheckError(f"{path} sets -reference_pin, which the flat row "
                         f"cannot honour")
    if MEAN_NUMBER.search(text):
        raise CheckError(f"{path} takes a number from mean_clock_arrival, "
                         f"which the row runs cannot give before the "
                         f"parasitics are read")
    if not SIGNOFF_SDC_SOURCE.search(text):
        return path
    rewritten = os.path.join(work, f"{name}.sdc")
    with open(rewritten, "w") as handle:
        handle.write(SIGNOFF_SDC_SOURCE.sub("", text))
    return rewritten


def mean_clocks(path):
    return AT_MEAN.findall(read_text(path, "SDC"))


def counts_from_mean(path):
    return bool(mean_clocks(path))


def abutted_pins(args, top):
    blocks = read_verilog(args.block_netlist)
    if args.block not in blocks:
        raise CheckError(f"module {args.block} is not in the block netlist")
    block = blocks[args.block]
    users = {}
    for cell, name, connections in top.instances:
        if cell != args.block:
            continue
        for pin, words in connections.items():
            bits = expression_bits(top, words)
            pin_bits = block.bits(pin) if pin in block.ports else [pin]
            if len(bits) != len(pin_bits):
                raise CheckError(f"{name}/{pin} connects {len(bits)} bits to "
                                 f"a {len(pin_bits)}-bit port")
            for net, pin_bit in zip(bits, pin_bits):
                if not net.startswith("1'b"):
                    users.setdefault(net, []).append(f"{name}/{pin_bit}")
    row_ports = set()
    for port in top.ports:
        row_ports.update(top.bits(port))
    pins = set()
    for net, found in users.items():
        if len(found) > 1 and net not in row_ports:
            pins.update(found)
    return pins


def run_row(args, work, mode, corner, kit, block_spef, row_spef, instances,
            sdc, block_lib=None, pins=(), timer=None, lefs=None, means=None,
            label=None):
    libraries = kit[corner] + ([block_lib] if block_lib else [])
    corner_voltage(corner, libraries)
    variables = {"mode": mode, "libs": absolute(kit[corner]),
                 "lefs": absolute(args.lef if lefs is None else lefs),
                 "hier": int(args.hier and mode == "flat"),
                 "block_lib": absolute(block_lib or ""),
                 "block_netlists": absolute(args.block_netlist),
                 "top_netlist": absolute(args.top_netlist), "top": args.top,
                 "instances": instances,
                 "query_instances": args.instances or instances,
                 "block_spef": absolute(block_spef[corner][0]),
                 "row_spef": absolute(row_spef[corner][0]),
                 "sdc": absolute(sdc), "only_pins": sorted(pins),
                 "clock_means": [item for name, mean in (means or {}).items()
                                 for item in (name, f"{mean:.6f}")]}
    run = f"{mode}_{label}_{corner}" if label else f"{mode}_{corner}"
    title = f"{mode} run{' of ' + label if label else ''} at {corner}"
    output = run_tcl(timer or args.timer, work, run, variables,
                     "row_timing.tcl", args.timeout)
    try:
        parasitic_annotation(output, title)
    except CheckError as error:
        raise CheckError(f"{error}; every net needs its parasitics, so nets "
                         f"that cross a port need a timer that joins them "
                         f"(--hier)")

    # Libraries
    loaded = []
    for row in marker_lines(output, "LIBRARY"):
        if len(row) != 1:
            raise CheckError(f"cannot read the library line {' '.join(row)}")
        loaded.append(row[0])
    loaded.sort()
    wanted = sorted(liberty_header(path)[0] for path in libraries)
    if loaded != wanted:
        raise CheckError(f"the {title} loaded the libraries "
                         f"{', '.join(loaded) or 'none'}, not "
                         f"{', '.join(wanted)}")

    # Mean arrivals
    found_means = {}
    for row in marker_lines(output, "MEAN"):
        if len(row) != 5 or not row[3].isdigit() or not row[4].isdigit():
            raise CheckError(f"cannot read the mean line {' '.join(row)}")
        found_means[row[0]] = (number(row[2], row), int(row[3]), int(row[4]))
    absent = sorted(set(mean_clocks(sdc)) - set(found_means))
    if absent:
        raise CheckError(f"the {title} gave no mean clock arrival of "
                         f"{', '.join(absent)} for the port delays of {sdc}")

    # Whole row
    worst = {}
    for row in marker_lines(output, "WORST"):
        if len(row) == 2 and row[0] in DELAYS and row[1] == "none":
            worst[row[0]] = None
        elif len(row) == 5 and row[0] in DELAYS:
            worst[row[0]] = WorstPath(number(row[1], row), *row[2:])
        else:
            raise CheckError(f"cannot read the worst path line "
                             f"{' '.join(row)}")
    for delay in DELAYS:
        if delay not in worst:
            raise CheckError(f"the {title} printed no WORST {delay} line")

    # Ports
    ports = {}
    for row in marker_lines(output, "PORT"):
        if len(row) == 3 and row[1] in DELAYS and row[2] == "none":
            ports[(row[0], row[1])] = None
        elif (len(row) == 7 and row[1] in DELAYS and row[5] in EDGES and
              row[6] in ("bound", "clocked")):
            ports[(row[0], row[1])] = PortPath(number(row[2], row), row[3],
                                               row[4], row[5],
                                               row[6] == "bound")
        else:
            raise CheckError(f"cannot read the port line {' '.join(row)}")
    if not ports:
        raise CheckError(f"the {title} reported no port")
    clocked = {}
    for row in marker_lines(output, "CLOCKED"):
        if len(row) == 3 and row[1] in DELAYS and row[2] == "none":
            clocked[(row[0], row[1])] = None
        elif len(row) == 6 and row[1] in DELAYS and row[5] in EDGES:
            clocked[(row[0], row[1])] = PortPath(number(row[2], row), row[3],
                                                 row[4], row[5], False)
        else:
            raise CheckError(f"cannot read the clocked line {' '.join(row)}")
    pins = {pin for pin, _ in ports}
    missing = sorted(f"{pin} {delay}" for pin in pins for delay in DELAYS
                     if (pin, delay) not in ports)
    missing += sorted(f"{pin} {delay} (clocked)"
                      for (pin, delay), found in ports.items()
                      if found and found.bound and
                      (pin, delay) not in clocked)
    if missing:
        more = f" and {len(missing) - 8} more" if len(missing) > 8 else ""
        raise CheckError(f"the {title} left out the port paths "
                         f"{', '.join(missing[:8])}{more}")
    return RowRun(ports, clocked, worst, found_means, loaded)


def number(word, row):
    try:
        value = float(word)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise CheckError(f"cannot read the number {word} in "
                         f"{' '.join(row)}")
    return value


def port_name(pin):
    return pin.split("/", 1)[1]


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", port_name(pin))
