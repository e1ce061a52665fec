#!/usr/bin/env python3
"""Copy a stitched netlist with one scan link cut: the scan input of the middle flop of a chain is left open."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_chains import read_netlist, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--top", default="jse")
    args = parser.parse_args()

    flops, fault = trace_chain(read_netlist(args.netlist, args.top), args.chain)
    if fault or not flops:
        sys.exit("cut_chain: chain %d of the good netlist is already broken: %s" % (args.chain, fault))
    victim = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
    instance = re.search(r"\s" + name + r"\s*\(", text)
    if instance is None:
        sys.exit("cut_chain: %s not found in the text" % victim)
    link = re.compile(r"\.SCD\((?:\\\S+\s|[^()])*\)").search(text, instance.end())
    text = text[:link.start()] + ".SCD()" + text[link.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("cut_chain: chain %d cut before flop %d of %d (%s)" % (args.chain, len(flops) // 2 + 1, len(flops), victim))


if __name__ == "__main__":
    main()
