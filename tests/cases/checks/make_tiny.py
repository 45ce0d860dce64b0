#!/usr/bin/env python3
# ==========================================================================
# make_tiny.py   Small netlists and parasitics for the check tests
# ==========================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from checklib import (expression_bits, liberty_cells, liberty_ports,
                      read_liberty, read_verilog)

BANNER = "// " + "=" * 74


def banner(name, text):
    return f"{BANNER}\n// {name}   {text}\n{BANNER}\n\n"


# --------------------------------------------------------------------------
# Scan block
# --------------------------------------------------------------------------

def scan_netlist(variant):
    flop = "sg13g2_sdfrbp_1"
    cells = []

    def add(text):
        cells.append("    " + text)

    add("sg13g2_slgcp_1 gate0 (.CLK(clk), .GATE(cell_in_valid), "
        ".SCE(scan_en), .GCLK(gclk));")
    add(f"{flop} f0 (.CLK(clk), .D(cell_in_valid), .RESET_B(rst_n), "
        ".SCD(scan_in[0]), .SCE(scan_en), .Q(f0_q), .Q_N());")
    add("sg13g2_buf_1 b0 (.A(f0_q), .X(f0_buf));")
    add(f"{flop} f1 (.CLK(clk), .D(f0_q), .RESET_B(rst_n), .SCD(f0_buf), "
        ".SCE(scan_en), .Q(f1_q), .Q_N(f1_qn));")
    add("sg13g2_inv_1 i0 (.A(f1_qn), .Y(f1_inv));")
    add("sg13g2_nand2_1 n0 (.A(f1_q), .B(credit_in[0]), .Y(n0_y));")
    add(f"{flop} f2 (.CLK(gclk), .D(n0_y), .RESET_B(rst_n), .SCD(f1_inv), "
        ".SCE(scan_en), .Q(f2_q), .Q_N());")
    f3_scan = "cell_in_valid" if variant == "broken" else "f2_q"
    add(f"{flop} f3 (.CLK(gclk), .D(f2_q), .RESET_B(rst_n), "
        f".SCD({f3_scan}), .SCE(scan_en), .Q(f3_q), .Q_N());")
    add(f"{flop} f4 (.CLK(gclk), .D(f3_q), .RESET_B(rst_n), .SCD(f3_q), "
        ".SCE(scan_en), .Q(f4_q), .Q_N());")
    add(f"{flop} g0 (.CLK(clk), .D(credit_in[1]), .RESET_B(rst_n), "
        ".SCD(scan_in[1]), .SCE(scan_en), .Q(g0_q), .Q_N());")
    add(f"{flop} g1 (.CLK(clk), .D(g0_q), .RESET_B(rst_n), .SCD(g0_q), "
        ".SCE(scan_en), .Q(g1_q), .Q_N());")
    add("sg13g2_dllrq_1 lockup (.GATE_N(clk), .D(g1_q), .RESET_B(tie_hi), "
        ".Q(lockup_q));")
    add("sg13g2_tiehi tie0 (.L_HI(tie_hi));")
    # A flop without reset that toggles stays unknown after reset.
    if variant == "noreset":
        add(f"{flop} h0 (.CLK(hclk), .D(h0_qn), .RESET_B(tie_hi), "
            ".SCD(lockup_q), .SCE(scan_en), .Q(h0_q), .Q_N(h0_qn));")
    else:
        add(f"{flop} h0 (.CLK(hclk), .D(ahb_hsel), .RESET_B(hresetn), "
            ".SCD(lockup_q), .SCE(scan_en), .Q(h0_q), .Q_N(h0_qn));")
    h1_scan = "floating" if variant == "xsource" else "h0_q"
    add(f"{flop} h1 (.CLK(hclk), .D(h0_q), .RESET_B(hresetn), "
        f".SCD({h1_scan}), .SCE(scan_en), .Q(h1_q), .Q_N());")
    add(f"{flop} h2 (.CLK(hclk), .D(h1_q), .RESET_B(hresetn), .SCD(h1_q), "
        ".SCE(scan_en), .Q(h2_q), .Q_N());")
    add("sg13g2_buf_1 o0 (.A(f4_q), .X(scan_out[0]));")
    add("sg13g2_buf_1 o1 (.A(h2_q), .X(scan_out[1]));")
    add("sg13g2_buf_1 o2 (.A(f4_q), .X(cell_out_valid));")
    add("sg13g2_buf_1 o3 (.A(f2_q), .X(res_out_valid));")
    add("sg13g2_buf_1 o4 (.A(f1_q), .X(credit_out[0]));")
    add("sg13g2_buf_1 o5 (.A(f3_q), .X(credit_out[1]));")
    add("sg13g2_buf_1 o6 (.A(h0_q), .X(ahb_hreadyout));")
    add("sg13g2_buf_1 o7 (.A(h1_q), .X(ahb_hresp));")
    return (banner(f"scan_{variant}.v", "Two-chain scan block, generated") +
            "module scan_block (clk, hclk, rst_n, hresetn, scan_en, "
            "test_mode, scan_in, scan_out, cell_in_valid, credit_in, "
            "ahb_hsel, cell_out_valid, res_out_valid, credit_out, "
            "ahb_hreadyout, ahb_hresp);\n"
            "    input clk, hclk, rst_n, hresetn, scan_en, test_mode;\n"
            "    input [1:0] scan_in;\n    output [1:0] scan_out;\n"
            "    input cell_in_valid, ahb_hsel;\n    input [1:0] credit_in;\n"
            "    output cell_out_valid, res_out_valid, ahb_hreadyout, "
            "ahb_hresp;\n    output [1:0] credit_out;\n"
            "    wire gclk, f0_q, f0_buf, f1_q, f1_qn, f1_inv, n0_y, f2_q, "
            "f3_q, f4_q, g0_q, g1_q, lockup_q, tie_hi, h0_q, h0_qn, h1_q, h2_q, "
            "floating;\n\n" + "\n".join(cells) + "\nendmodule\n")


# --------------------------------------------------------------------------
# Clock tree block
# --------------------------------------------------------------------------

SRAM_INPUTS = [("A_DLY", 1, "1'b1"), ("A_ADDR", 6, None), ("A_WEN", 1, None),
               ("A_REN", 1, None), ("A_MEN", 1, None), ("A_BM", 64, None),
               ("A_DIN", 64, None), ("A_BIST_EN", 1, None),
               ("A_BIST_ADDR", 6, None), ("A_BIST_WEN", 1, None),
               ("A_BIST_REN", 1, None), ("A_BIST_MEN", 1, None),
               ("A_BIST_BM", 64, None), ("A_BIST_CLK", 1, None),
               ("A_BIST_DIN", 64, None)]


def clock_netlist(variant):
    cells = []
    wires = ["c_in", "c_root", "c_a", "c_b", "c_g", "c_m", "c_sram"]

    def add(text):
        cells.append("    " + text)

    delays = 6 if variant == "long" else 0
    previous = "clk"
    for index in range(delays):
        wires.append(f"c_delay{index}")
        add(f"sg13g2_dlygate4sd3_1 delay{index} (.A({previous}), "
            f".X(c_delay{index}));")
        previous = f"c_delay{index}"
    add(f"sg13g2_buf_1 c_port (.A({previous}), .X(c_in));")
    add("sg13g2_buf_8 c_top (.A(c_in), .X(c_root));")
    add("sg13g2_buf_4 c_left (.A(c_root), .X(c_a));")
    add("sg13g2_buf_4 c_right (.A(c_root), .X(c_b));")
    add("sg13g2_buf_4 c_mem (.A(c_root), .X(c_m));")
    add("sg13g2_slgcp_1 gate0 (.CLK(c_b), .GATE(d), .SCE(1'b0), "
        ".GCLK(c_g));")
    previous = "c_m"
    if variant == "skew":
        for index in range(3):
            wires.append(f"c_slow{index}")
            add(f"sg13g2_dlygate4sd3_1 slow{index} (.A({previous}), "
                f".X(c_slow{index}));")
            previous = f"c_slow{index}"
    add(f"sg13g2_buf_1 c_leaf (.A({previous}), .X(c_sram));")
    data = "d"
    clocks = ["c_a"] * 4 + ["c_b"] * 2 + ["c_g"] * 2
    for index, clock in enumerate(clocks):
        wires.append(f"q{index}")
        add(f"sg13g2_dfrbp_1 r{index} (.CLK({clock}), .D({data}), "
            f".RESET_B(rst_n), .Q(q{index}), .Q_N());")
        data = f"q{index}"
    add(f"sg13g2_buf_1 out0 (.A({data}), .X(q));")
    pins = [f".{name}({value or f'{width}{chr(39)}b0'})"
            for name, width, value in SRAM_INPUTS]
    add("RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(c_sram), " +
        ", ".join(pins) + ", .A_DOUT());")
    return (banner(f"clock_{variant}.v", "Small clock tree with a memory, "
                   "generated") +
            "module clock_block (clk, rst_n, d, q);\n"
            "    input clk, rst_n, d;\n    output q;\n"
            f"    wire {', '.join(wires)};\n\n" + "\n".join(cells) +
            "\nendmodule\n")


# --------------------------------------------------------------------------
# Reset synchronizer before a memory
# --------------------------------------------------------------------------

def reset_netlist(variant):
    cells = []
    wires = ["c_in", "c_flop", "c_sram", "tie_hi", "meta_q", "seen_q",
             "core_rst_n", "core_rst_buf", "enable_q", "men"]

    def add(text):
        cells.append("    " + text)

    add("sg13g2_buf_1 c_port (.A(clk), .X(c_in));")
    add("sg13g2_buf_4 c_left (.A(c_in), .X(c_flop));")
    add("sg13g2_buf_4 c_mem (.A(c_in), .X(c_sram));")
    add("sg13g2_tiehi tie0 (.L_HI(tie_hi));")
    add("sg13g2_dfrbpq_1 reset_meta (.CLK(c_flop), .D(rst_n), "
        ".RESET_B(tie_hi), .Q(meta_q));")
    add("sg13g2_dfrbpq_1 reset_seen (.CLK(c_flop), .D(meta_q), "
        ".RESET_B(tie_hi), .Q(seen_q));")
    add("sg13g2_or2_1 reset_or (.A(seen_q), .B(rst_n), .X(core_rst_n));")
    add("sg13g2_buf_4 reset_buf (.A(core_rst_n), .X(core_rst_buf));")

    # Memory drivers, cleared by the compute reset or never
    clear = "tie_hi" if variant == "noclear" else "core_rst_buf"
    for index in range(6):
        add(f"sg13g2_dfrbpq_1 addr{index} (.CLK(c_flop), .D(d[{index}]), "
            f".RESET_B({clear}), .Q(addr_q[{index}]));")
    add(f"sg13g2_dfrbpq_1 enable (.CLK(c_flop), .D(en), .RESET_B({clear}), "
        ".Q(enable_q));")
    add("sg13g2_buf_1 men_buf (.A(enable_q), .X(men));")
    add("sg13g2_buf_1 out0 (.A(enable_q), .X(q));")

    driven = {"A_ADDR": "addr_q", "A_MEN": "men", "A_REN": "men"}
    pins = [f".{name}({driven.get(name) or value or f'{width}{chr(39)}b0'})"
            for name, width, value in SRAM_INPUTS]
    add("RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(c_sram), " +
        ", ".join(pins) + ", .A_DOUT());")
    return (banner(f"reset_{variant}.v", "Reset synchronizer and memory, "
                   "generated") +
            "module reset_block (clk, rst_n, en, d, q);\n"
            "    input clk, rst_n, en;\n    input [5:0] d;\n"
            "    output q;\n    wire [5:0] addr_q;\n"
            f"    wire {', '.join(wires)};\n\n" + "\n".join(cells) +
            "\nendmodule\n")


# --------------------------------------------------------------------------
# Row of two blocks
# --------------------------------------------------------------------------

def row_netlist(block):
    return (banner("tiny_row.v", "Two abutted link blocks, generated") +
            "module tiny_row (clk, rst_n, scan_en, cell_in_valid, "
            "cell_in_data, cell_out_valid, cell_out_data, credit_in, "
            "credit_out);\n"
            "    input clk, rst_n, scan_en, cell_in_valid;\n"
            "    input [3:0] cell_in_data;\n    output cell_out_valid;\n"
            "    output [3:0] cell_out_data;\n    input [1:0] credit_in;\n"
            "    output [1:0] credit_out;\n"
            "    wire middle_valid;\n    wire [3:0] middle_data;\n"
            "    wire [1:0] middle_credit;\n\n"
            f"    {block} u_b0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), "
            ".cell_in_valid(cell_in_valid), .cell_in_data(cell_in_data), "
            ".cell_out_valid(middle_valid), .cell_out_data(middle_data), "
            ".credit_in(middle_credit), .credit_out(credit_out));\n"
            f"    {block} u_b1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), "
            ".cell_in_valid(middle_valid), .cell_in_data(middle_data), "
            ".cell_out_valid(cell_out_valid), .cell_out_data(cell_out_data), "
            ".credit_in(credit_in), .credit_out(middle_credit));\n"
            "endmodule\n")


# --------------------------------------------------------------------------
# Link block with spare cells
# --------------------------------------------------------------------------

SPARE_GROUPS = {
    "g000": ["tielo", "tiehi", "inv_1", "nand2_1", "sdfrbpq_1", "slgcp_1"],
    "g001": ["tielo", "tiehi", "inv_1", "nand2_1"],
}
SPARE_PINS = {
    "tielo": ("", "L_LO"), "tiehi": ("", ""),
    "inv_1": (".A({low})", ""), "nand2_1": (".A({low}), .B({low})", ""),
    "sdfrbpq_1": (".CLK({low}), .D({low}), .RESET_B({low}), .SCD({low}), "
                  ".SCE({low})", ""),
    "slgcp_1": (".GATE({low}), .SCE({low}), .CLK({low})", ""),
}
MAP_HEADER = ("group,group_x_um,group_y_um,region,cell,master,x_um,y_um,"
              "state")


# The synthesized link block gets a root and two leaf clock buffers and two
# spare groups. In the unclocked variant the last flop on clk, at the end of
# the credit chain, has its clock pin tied low, so no gate clock turns
# unknown with it.
def spare_netlist(source, variant):
    cells = []
    rows = []
    for group, types in SPARE_GROUPS.items():
        low = f"spare_{group}_low_0"
        for kind in types:
            name = f"spare_{group}_{kind}_0"
            inputs, output = SPARE_PINS[kind]
            pins = inputs.format(low=low)
            if output:
                pins = f".{output}({low})"
            cells.append(f"  sg13g2_{kind} {name} ({pins});")
            rows.append(f"{group},0.0,0.0,link,{name},sg13g2_{kind},0.0,0.0,"
                        f"free")
    cells.append("  sg13g2_buf_4 clk_root (.A(clk), .X(clk_trunk));")
    cells.append("  sg13g2_buf_2 clk_leaf0 (.A(clk_trunk), .X(clk_leaf[0]));")
    cells.append("  sg13g2_buf_2 clk_leaf1 (.A(clk_trunk), .X(clk_leaf[1]));")
    wires = ["  wire clk_trunk;", "  wire [1:0] clk_leaf;"] + \
        [f"  wire spare_{group}_low_0;" for group in SPARE_GROUPS]
    if variant == "unclocked":
        cells.append("  sg13g2_tielo stray_tie (.L_LO(stray_low));")
        wires.append("  wire stray_low;")

    masters = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(\n\s*\.CLK\(clk\)",
                         source, re.M)
    last = len([name for name in masters
                if not name.startswith("sg13g2_slgcp")]) - 1
    lines = []
    master = None
    flops = 0
    for line in source.splitlines():
        found = re.match(r"^\s*(sg13g2_\w+)\s+\S+\s*\($", line)
        if found:
            if master is None:
                lines += wires
            master = found.group(1)
        if ".CLK(clk)" in line:
            if master.startswith("sg13g2_slgcp"):
                clock = "clk_trunk"
            elif variant == "unclocked" and flops == last:
                clock = "stray_low"
            else:
                clock = f"clk_leaf[{flops % 2}]"
            if not master.startswith("sg13g2_slgcp"):
                flops += 1
            line = line.replace(".CLK(clk)", f".CLK({clock})")
        if line.strip() == "endmodule":
            lines += cells
        lines.append(line)
    if master is None or flops == 0:
        raise SystemExit("no flop on clk in the source netlist")
    text = (banner(f"tiny_spares_{variant}.v", "Link block with spare "
                   "cells, generated") + "\n".join(lines) + "\n")
    spare_map = ("# spare map of tiny_link, written by make_tiny.py\n" +
                 MAP_HEADER + "\n" + "\n".join(rows) + "\n")
    return text, spare_map


# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

def spef_name(name):
    if name.endswith("]") and "[" in name[:name.rindex("[")]:
        base = name[:name.rindex("[")]
        bit = name[name.rindex("["):]
        return base.replace("[", "\\[").replace("]", "\\]") + bit
    return name


def spef(netlists, top, liberty_paths, cap_ff, res_ohm):
    modules = read_verilog(netlists)
    module = modules[top]
    directions = {}
    for path in liberty_paths:
        library = read_liberty(path)
        for name, cell in liberty_cells(library).items():
            directions.setdefault(name, liberty_ports(library, cell))
    for name, other in modules.items():
        directions.setdefault(name, {p: (d, 1 if s is None else
                                         abs(s[0] - s[1]) + 1)
                                     for p, (d, s) in other.ports.items()})
    nets = {}
    for port, (direction, span) in module.ports.items():
        for bit in module.bits(port):
            code = "I" if direction == "input" else "O"
            nets.setdefault(bit, []).append(("*P", bit, code))
    for cell, name, connections in module.instances:
        pins = directions[cell]
        for pin, words in connections.items():
            bits = expression_bits(module, words)
            direction, width = pins[pin]
            code = "O" if direction == "output" else "I"
            for offset, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                pin_name = pin if width == 1 and len(bits) == 1 else \
                    f"{pin}[{width - 1 - offset}]"
                nets.setdefault(bit, []).append(("*I", f"{name}:{pin_name}",
                                                 code))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{top}"', '*DATE "0"',
             '*VENDOR "tests"', '*PROGRAM "make_tiny.py"', '*VERSION "1"',
             '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS",
             "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS"]
    for port, (direction, span) in module.ports.items():
        code = "I" if direction == "input" else "O"
        for bit in module.bits(port):
            lines.append(f"{bit} {code}")
    lines.append("")
    for net, pins in sorted(nets.items()):
        if len(pins) < 2:
            continue
        drivers = [p for p in pins if (p[0] == "*P" and p[2] == "I") or
                   (p[0] == "*I" and p[2] == "O")]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        loads = [p for p in pins if p is not driver]
        total = cap_ff * len(loads)
        lines.append(f"*D_NET {spef_name(net)} {total:.4f}")
        lines.append("*CONN")
        for kind, name, code in pins:
            lines.append(f"{kind} {name} {code}")
        lines.append("*CAP")
        for index, (_, name, _) in enumerate(loads, 1):
            lines.append(f"{index} {name} {cap_ff:.4f}")
        lines.append("*RES")
        for index, (_, name, _) in enumerate(loads, 1):
            lines.append(f"{index} {driver[1]} {name} {res_ohm:.4f}")
        lines.append("*END")
        lines.append("")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog="make_tiny.py")
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("variant", choices=["good", "broken", "xsource",
                                          "noreset"])
    scan.add_argument("output")
    clock = commands.add_parser("clock")
    clock.add_argument("variant", choices=["good", "skew", "long"])
    clock.add_argument("output")
    reset = commands.add_parser("reset")
    reset.add_argument("variant", choices=["good", "noclear"])
    reset.add_argument("output")
    spares = commands.add_parser("spares")
    spares.add_argument("variant", choices=["good", "unclocked"])
    spares.add_argument("--netlist", required=True)
    spares.add_argument("--output", required=True)
    spares.add_argument("--map", required=True)
    row = commands.add_parser("row")
    row.add_argument("block")
    row.add_argument("output")
    parasitics = commands.add_parser("spef")
    parasitics.add_argument("--netlist", nargs="+", required=True)
    parasitics.add_argument("--top", required=True)
    parasitics.add_argument("--liberty", nargs="+", required=True)
    parasitics.add_argument("--cap-ff", type=float, default=2.0)
    parasitics.add_argument("--res-ohm", type=float, default=20.0)
    parasitics.add_argument("--output", required=True)
    models = commands.add_parser("models")
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--top", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "models":
        from gatesim import netlist_cells, write_cell_models
        used = netlist_cells(read_verilog(args.netlist), args.top)
        write_cell_models(args.liberty, used, args.output)
        return
    if args.command == "spares":
        with open(args.netlist) as handle:
            text, spare_map = spare_netlist(handle.read(), args.variant)
        with open(args.map, "w") as handle:
            handle.write(spare_map)
    elif args.command == "scan":
        text = scan_netlist(args.variant)
    elif args.command == "clock":
        text = clock_netlist(args.variant)
    elif args.command == "reset":
        text = reset_netlist(args.variant)
    elif args.command == "row":
        text = row_netlist(args.block)
    else:
        text = spef(args.netlist, args.top, args.liberty, args.cap_ff,
                    args.res_ohm)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
