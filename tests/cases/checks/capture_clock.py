#!/usr/bin/env python3
# ==========================================================================
# capture_clock.py   Small SRAM read with its capture clock, generated
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_tiny import SRAM_INPUTS, banner

# The SRAM clock in each variant: from the capture gate's clock net behind
# two buffers, as the flow builds it; from a branch of its own behind a delay
# cell, so that it arrives after the capture registers; and straight on the
# gate's clock net, so that it leads them by the gate and the leaf buffer.
MACRO_CLOCKS = {
    "scheduled": ("c_sram", ["sg13g2_buf_1 macro_delay (.A(c_b), "
                             ".X(c_delay));",
                             "sg13g2_buf_1 macro_buffer (.A(c_delay), "
                             ".X(c_sram));"]),
    "late": ("c_sram", ["sg13g2_buf_4 c_mem (.A(c_root), .X(c_m));",
                        "sg13g2_dlygate4sd3_1 macro_delay (.A(c_m), "
                        ".X(c_sram));"]),
    "early": ("c_b", []),
}


def capture_netlist(variant):
    cells = []
    wires = ["c_in", "c_root", "c_a", "c_b", "c_g", "c_cap", "c_m", "c_delay",
             "c_sram", "read_q"]

    def add(text):
        cells.append("    " + text)

    # Tree
    add("sg13g2_buf_1 c_port (.A(clk), .X(c_in));")
    add("sg13g2_buf_8 c_top (.A(c_in), .X(c_root));")
    add("sg13g2_buf_4 c_left (.A(c_root), .X(c_a));")
    add("sg13g2_buf_4 c_right (.A(c_root), .X(c_b));")

    # Other registers
    data = "d"
    for index in range(4):
        wires.append(f"q{index}")
        add(f"sg13g2_dfrbp_1 r{index} (.CLK(c_a), .D({data}), "
            f".RESET_B(rst_n), .Q(q{index}), .Q_N());")
        data = f"q{index}"

    # Read strobe, capture gate and capture registers
    add("sg13g2_dfrbp_1 \\u_bank0.read_q  (.CLK(c_b), .D(d), "
        ".RESET_B(rst_n), .Q(read_q), .Q_N());")
    add("sg13g2_slgcp_1 \\u_bank0.u_capture_gate.u_cell  (.CLK(c_b), "
        ".GATE(read_q), .SCE(1'b0), .GCLK(c_g));")
    add("sg13g2_buf_4 c_capture (.A(c_g), .X(c_cap));")
    for index in range(4):
        wires.append(f"rdata{index}")
        add(f"sg13g2_dfrbp_1 \\u_bank0.rdata_q_{index}  (.CLK(c_cap), "
            f".D(dout[{index}]), .RESET_B(rst_n), .Q(rdata{index}), "
            ".Q_N());")
    add(f"sg13g2_and4_1 out0 (.A(rdata0), .B(rdata1), .C(rdata2), "
        f".D({data}), .X(q));")

    # SRAM and its clock
    macro_clock, macro_cells = MACRO_CLOCKS[variant]
    for text in macro_cells:
        add(text)
    pins = [f".{name}({value or f'{width}{chr(39)}b0'})"
            for name, width, value in SRAM_INPUTS]
    add(f"RM_IHPSG13_1P_64x64_c2_bm_bist \\u_bank0.u_mem  "
        f"(.A_CLK({macro_clock}), " + ", ".join(pins) + ", .A_DOUT(dout));")
    return (banner(f"capture_{variant}.v", "SRAM read and capture clock, "
                   "generated") +
            "module capture_block (clk, rst_n, d, q);\n"
            "    input clk, rst_n, d;\n    output q;\n"
            "    wire [63:0] dout;\n"
            f"    wire {', '.join(wires)};\n\n" + "\n".join(cells) +
            "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(prog="capture_clock.py")
    parser.add_argument("variant", choices=sorted(MACRO_CLOCKS))
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(capture_netlist(args.variant))


if __name__ == "__main__":
    main()
