#!/usr/bin/env python3
"""Copy a flat netlist with one clock tree buffer swapped to a weaker cell."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
STRONG_BUFFERS = ("sky130_fd_sc_hd__clkbuf_8", "sky130_fd_sc_hd__clkbuf_16")


def plain(name):
    """An identifier as the timer prints it: without the escape."""
    return name[1:] if name.startswith("\\") else name


def instances(text):
    """(cell, instance, {pin: [nets]}) for every cell instance."""
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(match.group(3)):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip() for net in nets.split(",") if net.strip()]
        yield match.group(1), match.group(2), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--loads", required=True, help="file for the buffer's load pins, one a line")
    parser.add_argument("--instance", help="the buffer to swap; default: the clkbuf_8 or clkbuf_16 with most clock pin loads")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__clkbuf_1")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    loads = collections.defaultdict(list)
    buffers = {}
    for cell, instance, pins in instances(text):
        if cell in STRONG_BUFFERS and pins.get("X"):
            buffers[instance] = (cell, pins["X"][0])
        for pin, nets in pins.items():
            if pin != "X":
                for net in nets:
                    loads[net].append("%s/%s" % (plain(instance), pin))

    clock_buffers = {instance: entry for instance, entry in buffers.items()
                     if any(load.endswith("/CLK") for load in loads[entry[1]])}
    if args.instance:
        chosen = args.instance if args.instance in buffers else "\\" + args.instance
        if chosen not in buffers:
            print("downsize_buffer: FAIL, no clkbuf_8 or clkbuf_16 named %s" % args.instance)
            return 1
    elif clock_buffers:
        chosen = max(sorted(clock_buffers), key=lambda instance: len(loads[clock_buffers[instance][1]]))
    else:
        print("downsize_buffer: FAIL, no clkbuf_8 or clkbuf_16 drives a clock pin in %s" % args.netlist)
        return 1
    cell, net = buffers[chosen]

    pattern = re.compile(r"(^\s*)%s(\s+%s\s*\()" % (re.escape(cell), re.escape(chosen)), re.MULTILINE)
    text, count = pattern.subn(r"\g<1>%s\g<2>" % args.cell, text)
    if count != 1:
        print("downsize_buffer: FAIL, %s found %d times" % (chosen, count))
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.loads, "w") as handle:
        handle.write("".join(load + "\n" for load in sorted(loads[net])))
    print("downsize_buffer: %s (%s, %d loads on %s) is now %s" % (plain(chosen), cell, len(loads[net]), plain(net), args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
