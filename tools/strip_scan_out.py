#!/usr/bin/env python3
# ==========================================================================
# strip_scan_out.py   Copy of a netlist without its scan_out port
# ==========================================================================
"""The equivalence check compares function with scan held off, so the scan
chain outputs leave the copy: the port list loses scan_out and its output
declaration becomes a wire, which keeps the assignments legal."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    header, count = re.subn(r"(module\s+omp\s*\()([^;]*?)\);",
                            lambda m: m.group(1) + strip_port(m.group(2)) + ");",
                            text, count=1)
    if count != 1:
        sys.exit("strip_scan_out: no module omp in " + source)

    header, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2",
                            header, count=1, flags=re.M)
    if count != 1:
        sys.exit("strip_scan_out: no scan_out output in " + source)

    with open(target, "w") as handle:
        handle.write(header)


def strip_port(ports):
    names = [name.strip() for name in ports.split(",")]
    if "scan_out" not in names:
        sys.exit("strip_scan_out: scan_out is not a port")
    return ",\n    ".join(name for name in names if name != "scan_out")


if __name__ == "__main__":
    main()
