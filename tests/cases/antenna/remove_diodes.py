#!/usr/bin/env python3
"""Copy a routed DEF with the antenna diodes of one net taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--net", help="net to strip; default: the one with the most diodes")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    # Diode instances and the nets they sit on
    diodes = set(re.findall(r"^\s*- (\S+) %s " % re.escape(args.cell), text, re.M))
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    net_diodes = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[nets_start:nets_end], re.M | re.S):
        on_net = [name for name in re.findall(r"\( (\S+) \S+ \)", match.group(2)) if name in diodes]
        if on_net:
            net_diodes[match.group(1)] = on_net
    if not net_diodes:
        sys.exit("remove_diodes: no %s on any net of %s" % (args.cell, args.def_file))
    net = args.net or max(net_diodes, key=lambda name: len(net_diodes[name]))
    if net not in net_diodes:
        sys.exit("remove_diodes: no %s on net %s" % (args.cell, net))
    removed = set(net_diodes[net])

    # Components, their count, and the net's connections to them
    lines = []
    dropped = 0
    for line in text[:nets_start].split("\n"):
        match = re.match(r"\s*- (\S+) ", line)
        if match and match.group(1) in removed:
            dropped += 1
            continue
        lines.append(line)
    head = "\n".join(lines)
    head = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - dropped), head, flags=re.M)
    nets = text[nets_start:]
    for name in removed:
        nets = nets.replace("( %s DIODE )" % name, "")

    with open(args.out, "w") as handle:
        handle.write(head + nets)
    print("remove_diodes: took %d diodes off %s" % (dropped, net))


if __name__ == "__main__":
    main()
