#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain rule broken."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_chains import CHAINS, is_own_second_stage, read_netlist, stage_name, trace_chain  # noqa: E402


def instance_span(text, name):
    """The instance's master as a match, and the end of its connection list, in the netlist text."""
    pattern = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    instance = re.search(r"(\w+)\s+" + pattern + r"\s*\(", text)
    if instance is None:
        sys.exit("bad_chains: %s not found in the text" % name)
    return instance, text.index(";", instance.end())


def pin_link(text, name, pin):
    instance, end = instance_span(text, name)
    link = re.compile(r"\.%s\(((?:\\\S+\s|[^()])*)\)" % pin).search(text, instance.end(), end)
    if link is None:
        sys.exit("bad_chains: %s has no pin %s" % (name, pin))
    return link


def net_text(text, name, pin):
    """A connection as written, with the space that ends an escaped name."""
    net = pin_link(text, name, pin).group(1).strip()
    return net + " " if net.startswith("\\") else net


def connect(text, name, pin, net):
    link = pin_link(text, name, pin)
    return text[:link.start()] + ".%s(%s)" % (pin, net) + text[link.end():]


def swap(text, chains, netlist):
    for index, flops in chains:
        for position in range(len(flops) - 2):
            first, second, after = flops[position:position + 3]
            if stage_name(first) and is_own_second_stage(netlist, first, second):
                first_q = net_text(text, first, "Q")
                second_q = net_text(text, second, "Q")
                first_scan = net_text(text, first, "SCD")
                text = connect(text, after, "SCD", first_q)
                text = connect(text, first, "SCD", second_q)
                text = connect(text, second, "SCD", first_scan)
                return text, "chain %d: %s and %s swapped" % (index, first, second)
    sys.exit("bad_chains: no first stage is followed by its own second stage")


def end(text, chains, netlist):
    for index, flops in chains:
        output = re.compile(r"assign\s+scan_out\[%d\]\s*=\s*((?:\\\S+\s|[^;])*);" % index).search(text)
        first = next((flop for flop in flops[:-1] if stage_name(flop)), None)
        if output and first:
            text = text[:output.start(1)] + net_text(text, first, "Q") + text[output.end(1):]
            return text, "chain %d: scan_out[%d] reads %s" % (index, index, first)
    sys.exit("bad_chains: no chain with a first stage has an assigned scan output")


def reset(text, chains, netlist):
    for index, flops in chains:
        last = flops[-1]
        master = re.fullmatch(r"sky130_fd_sc_hd__sdfrtp_(\d+)", netlist.cells[last])
        if master:
            link = pin_link(text, last, "RESET_B")
            text = text[:link.start()] + text[link.end():].lstrip(",")
            instance, _ = instance_span(text, last)
            text = text[:instance.start(1)] + "sky130_fd_sc_hd__sdfxtp_" + master.group(1) + text[instance.end(1):]
            return text, "chain %d: %s has no reset" % (index, last)
    sys.exit("bad_chains: no chain ends on a sky130_fd_sc_hd__sdfrtp flop")


def short(text, chains, netlist):
    index, flops = chains[-1]
    skipped = max(2, len(flops) // 25)
    start = len(flops) // 2
    text = connect(text, flops[start + skipped], "SCD", net_text(text, flops[start], "SCD"))
    return text, "chain %d: %d of %d flops skipped after flop %d" % (index, skipped, len(flops), start)


CASES = {"swap": swap, "end": end, "reset": reset, "short": short}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES),
                        help="swap: a first stage and its own second stage trade places; end: a chain ends on a first "
                        "stage; reset: a chain's last flop loses its reset; short: the last chain skips a 25th of its flops")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="jse")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    chains = []
    for index in range(CHAINS):
        flops, fault = trace_chain(netlist, index)
        if fault or not flops:
            sys.exit("bad_chains: chain %d of the good netlist is already broken: %s" % (index, fault))
        chains.append((index, flops))

    with open(args.netlist) as handle:
        text = handle.read()
    text, change = CASES[args.case](text, chains, netlist)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("bad_chains: %s" % change)


if __name__ == "__main__":
    main()
