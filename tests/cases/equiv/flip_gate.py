#!/usr/bin/env python3
"""Copy a netlist with one two-input NAND turned into an AND, an output inversion that equivalence must find."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=100, help="which NAND in file order")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    gates = list(re.finditer(r"sky130_fd_sc_hd__nand2_1(\s+\S+\s*\()([^;]*?)\.Y\(", text))
    if len(gates) <= args.index:
        sys.exit("flip_gate: only %d NAND gates" % len(gates))
    gate = gates[args.index]
    replacement = "sky130_fd_sc_hd__and2_1" + gate.group(1) + gate.group(2) + ".X("
    text = text[:gate.start()] + replacement + text[gate.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("flip_gate: NAND%s is now an AND" % gate.group(1).rstrip("( \n"))


if __name__ == "__main__":
    main()
