#!/usr/bin/env python3
"""Trace the scan chains of a flat stitched netlist and hold them to the stitch report."""

import argparse
import re
import sys

CHAINS = 16
CHAIN_CLOCKS = ["rx0_clk", "rx1_clk"] + ["clk"] * (CHAINS - 2)

# Non-inverting cells that may sit on a chain link or a clock net
BUFFER_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\dm?)_\d+$")
INVERTER_CELLS = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE_CELLS = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
SCAN_FLOP_CELLS = re.compile(r"sky130_fd_sc_hd__s(e)?df\w*_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}

# Synchronizer stages of jse_sync and jse_reset_sync. A bus bit may keep the
# escaped bracket of the layout database (stage1_q\[3\]).
FIRST_STAGE = re.compile(r"^(?P<path>(?:.*/)?)stage1_q(?P<bit>\\?\[\d+\\?\])?(?=\$|$)")
# The core chains of a domain may differ by a few flops where a chain takes
# a flop with a reset to end on.
BALANCE_RATIO = 1.01

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.driver = {}       # net -> (instance, pin)
        self.alias = {}        # net -> net it is assigned from
        self.inputs = set()
        self.outputs = set()


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def net_reference(items, position):
    """One net at items[position]: a name with an optional bit select."""
    name = items[position]
    position += 1
    if position + 2 < len(items) and items[position] == "[" and items[position + 2] == "]":
        name = "%s[%s]" % (name, items[position + 1])
        position += 3
    return name, position


def declared_bits(items, position, names):
    """Bits of an input or output declaration, up to its semicolon."""
    width = None
    if items[position] == "[":
        width = (int(items[position + 1]), int(items[position + 3]))
        position += 5
    while items[position] != ";":
        if items[position] != ",":
            if width is None:
                names.add(items[position])
            else:
                low, high = sorted(width)
                names.update("%s[%d]" % (items[position], bit) for bit in range(low, high + 1))
        position += 1
    return position


def read_netlist(path, top):
    with open(path) as handle:
        items = tokens(handle.read())
    netlist = Netlist()
    position = 0
    while position < len(items) and not (items[position] == "module" and items[position + 1] == top):
        position += 1
    if position == len(items):
        raise ValueError("no module %s" % top)
    while items[position] != ";":
        position += 1
    position += 1

    while items[position] != "endmodule":
        word = items[position]
        if word in ("input", "output"):
            position = declared_bits(items, position + 1, netlist.inputs if word == "input" else netlist.outputs)
        elif word == "assign":
            target, position = net_reference(items, position + 1)
            source, position = net_reference(items, position + 1)
            netlist.alias[target] = source
        elif word in ("wire", "inout", "supply0", "supply1"):
            while items[position] != ";":
                position += 1
        else:
            master, name = word, items[position + 1]
            if items[position + 2] == "#":
                raise ValueError("instance %s has parameters: the netlist must be flat" % name)
            if not master.startswith("sky130_"):
                raise ValueError("instance %s of %s: the netlist must be flat" % (name, master))
            netlist.cells[name] = master
            connections = {}
            position += 3
            while items[position] == ".":
                pin = items[position + 1]
                start = end = position + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(items[end], 0)
                    end += 1
                expression = items[start:end - 1]
                if not expression:
                    connections[pin] = None
                elif expression[0] == "{":
                    connections[pin] = "{bus}"
                else:
                    connections[pin] = net_reference(expression, 0)[0]
                position = end
                if items[position] == ",":
                    position += 1
            if items[position] != ")":
                raise ValueError("instance %s: connections by position are not read" % name)
            position += 1
            netlist.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net is not None:
                    netlist.driver[net] = (name, pin)
        position += 1
    return netlist


def resolve(netlist, net):
    """Follow assign statements back to the net that carries the value."""
    seen = set()
    while net in netlist.alias and net not in seen:
        seen.add(net)
        net = netlist.alias[net]
    return net


def clock_source(netlist, net, cache):
    net = resolve(netlist, net)
    if net in cache:
        return cache[net]
    path = []
    source = None
    while source is None:
        if net in cache:
            source = cache[net]
        elif net in netlist.inputs:
            source = net
        elif net not in netlist.driver:
            source = "undriven net %s" % net
        else:
            path.append(net)
            instance, _ = netlist.driver[net]
            master = netlist.cells[instance]
            if BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master):
                net = resolve(netlist, netlist.pins[instance].get("A"))
            elif CLOCK_GATE_CELLS.match(master):
                net = resolve(netlist, netlist.pins[instance].get("CLK"))
            else:
                source = "%s (%s)" % (instance, master)
    for step in path:
        cache[step] = source
    return source


def trace_chain(netlist, index):
    """Walk back from scan_out[index] to scan_in[index]; returns flops in shift order and a fault."""
    start = "scan_in[%d]" % index
    net = resolve(netlist, "scan_out[%d]" % index)
    flops = []
    seen = set()
    # Repair may put inverter pairs on a link; an odd count would shift the
    # pattern inverted, so each link must hold an even number.
    inverted = False
    while net != start:
        if net in seen:
            return flops[::-1], "loops back on net %s" % net
        seen.add(net)
        if net not in netlist.driver:
            where = "scan_out" if not flops else "the scan input of %s" % flops[-1]
            return flops[::-1], "net %s before %s has no driver" % (net, where)
        instance, pin = netlist.driver[net]
        master = netlist.cells[instance]
        if BUFFER_CELLS.match(master):
            net = resolve(netlist, netlist.pins[instance].get("A"))
        elif INVERTER_CELLS.match(master):
            inverted = not inverted
            net = resolve(netlist, netlist.pins[instance].get("A"))
        elif SCAN_FLOP_CELLS.match(master) and pin == "Q":
            if inverted:
                return flops[::-1], "an odd number of inverters sits after %s" % instance
            flops.append(instance)
            net = resolve(netlist, netlist.pins[instance].get("SCD"))
        else:
            return flops[::-1], "net %s is driven by %s (%s), not a scan flop, buffer or inverter" % (net, instance, master)
        if net is None:
            return flops[::-1], "the scan input of %s is open" % flops[-1]
    if inverted:
        return flops[::-1], "an odd number of inverters sits after scan_in[%d]" % index
    return flops[::-1], None


def stage_name(name):
    """(path, bit) of a synchronizer's first stage, else None; the bit is '' for a single-bit one."""
    match = FIRST_STAGE.match(name)
    if match is None:
        return None
    return match.group("path"), (match.group("bit") or "").replace("\\", "")


def is_own_second_stage(netlist, first, candidate):
    """The candidate is named as the first stage's second stage and its D comes from the first stage's Q."""
    path, bit = stage_name(first)
    name = candidate.replace("\\", "")
    expected = "%sstage2_q%s" % (path, bit)
    if not (name == expected or name.startswith(expected + "$")):
        return False
    net = resolve(netlist, netlist.pins[candidate].get("D"))
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        if instance == first:
            return pin == "Q"
        if not BUFFER_CELLS.match(netlist.cells[instance]):
            return False
        net = resolve(netlist, netlist.pins[instance].get("A"))
    return False


def has_reset(netlist, flop):
    return any(netlist.pins[flop].get(pin) for pin in ("RESET_B", "SET_B"))


def read_report(path):
    """Chain lengths from the stitch report lines: 'chain N DOMAIN LENGTH flops'."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"\bchain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops\b", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat stitched netlist")
    parser.add_argument("--report", required=True, help="stitch report with one line per chain")
    parser.add_argument("--top", default="jse")
    parser.add_argument("--plusargs", required=True, help="simulator arguments written here: one +lengthN=L a chain")
    parser.add_argument("--channels", type=int, choices=(1, 2), default=2,
                        help="the size parameter CHANNELS; at 1, chain 1 holds core flops")
    args = parser.parse_args()
    chain_clocks = CHAIN_CLOCKS if args.channels == 2 else ["rx0_clk"] + ["clk"] * (CHAINS - 1)

    try:
        netlist = read_netlist(args.netlist, args.top)
        report = read_report(args.report)
    except (OSError, ValueError, IndexError) as error:
        print("scan chains: FAIL %s" % error)
        return 1

    faults = 0
    lengths = []
    traced = {}
    first_stages = []
    out_of_order = []
    clock_cache = {}
    on_chain = set()
    for index in range(CHAINS):
        flops, fault = trace_chain(netlist, index)
        on_chain.update(flops)
        expected_clock = chain_clocks[index]
        if index not in report:
            print("chain %2d: not in the stitch report" % index)
            faults += 1
            lengths.append(len(flops))
            continue
        report_clock, report_length = report[index]
        lengths.append(report_length)
        if fault:
            print("chain %2d: broken, %d flops traced back from scan_out, then %s" % (index, len(flops), fault))
            faults += 1
            continue
        if len(flops) != report_length:
            print("chain %2d: %d flops in the netlist, %d in the stitch report" % (index, len(flops), report_length))
            faults += 1
        if report_clock != expected_clock:
            print("chain %2d: reported on %s, planned on %s" % (index, report_clock, expected_clock))
            faults += 1
        clocks = {}
        for flop in flops:
            source = clock_source(netlist, netlist.pins[flop].get("CLK"), clock_cache)
            clocks.setdefault(source, flop)
        for source, flop in sorted(clocks.items()):
            if source != expected_clock:
                print("chain %2d: %s is clocked from %s, not %s" % (index, flop, source, expected_clock))
                faults += 1
        traced[index] = len(flops)

        # Synchronizer stages and chain ends
        for position, flop in enumerate(flops):
            stage = stage_name(flop)
            if stage is None:
                continue
            first_stages.append(stage)
            if position + 1 == len(flops):
                print("chain %2d: ends on the first stage %s" % (index, flop))
                out_of_order.append(stage)
                faults += 1
            elif not is_own_second_stage(netlist, flop, flops[position + 1]):
                print("chain %2d: the first stage %s is followed by %s, not by its own second stage"
                      % (index, flop, flops[position + 1]))
                out_of_order.append(stage)
                faults += 1
        if flops and not has_reset(netlist, flops[-1]):
            print("chain %2d: ends on %s, which has no asynchronous reset" % (index, flops[-1]))
            faults += 1
        print("chain %2d: %5d flops on %s" % (index, len(flops), expected_clock))

    # First stages in order
    bus_bits = [stage for stage in first_stages if stage[1]]
    if not first_stages:
        print("no synchronizer first stage (stage1_q) was found on a chain")
        faults += 1
    else:
        print("synchronizer first stages: %d of %d not followed by their own second stage (bus bits: %d of %d)"
              % (len(out_of_order), len(first_stages), len([stage for stage in out_of_order if stage[1]]),
                 len(bus_bits)))

    # Balance within each domain
    for clock in sorted(set(chain_clocks)):
        sizes = {index: size for index, size in traced.items() if chain_clocks[index] == clock}
        if len(sizes) > 1 and max(sizes.values()) > min(sizes.values()) * BALANCE_RATIO:
            print("chains on %s are unbalanced: %d to %d flops" % (clock, min(sizes.values()), max(sizes.values())))
            faults += 1

    # Every scan flop must be on a chain
    left_out = sorted(name for name, master in netlist.cells.items()
                      if SCAN_FLOP_CELLS.match(master) and name not in on_chain)
    for name in left_out[:10]:
        print("%s is on no chain" % name)
    if left_out:
        print("%d scan flops are on no chain" % len(left_out))
        faults += 1

    with open(args.plusargs, "w") as handle:
        for index, length in enumerate(lengths):
            handle.write("+length%d=%d\n" % (index, length))

    if faults:
        print("scan chains: FAIL %d faults" % faults)
        return 1
    print("scan chains: %d chains traced, %d flops" % (CHAINS, sum(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
