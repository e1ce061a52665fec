#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of changed registers.

Reads the flat netlist of the patched RTL's synthesis and writes the edits
that bring the named registers' fan-in cones into the released layout, as
Tcl calls for the ECO stage. A cone runs back from a register's data pins
through combinational cells and ends at register outputs, ports and macro
pins, which the stage finds in the layout by register or port name. Gate
and net names of the two netlists do not match, so every cone cell is made
anew.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|sd?lclkp|dl|sdl|dfbb)")
REGISTER_SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]*_$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}


def fail(message):
    print(f"cone_patch: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, allow_assign=False):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if "assign " in text and not allow_assign:
        fail(f"{path} has assign statements, which this script does not follow")
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instance = re.compile(r"(sky130_\w+)\s+" + identifier + r"\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*" + identifier + r"?\s*\)")
    cells = {}
    for master, name, body in instance.findall(text):
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances read")
    return ports, cells


def matcher(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def base_name(name):
    match = REGISTER_SUFFIX.match(name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the patched synthesis")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--released", required=True, help="flat netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [matcher(pattern) for pattern in patterns if pattern]
    _, released_cells = read_netlist(args.released, allow_assign=True)
    released = {base_name(name) for name, (master, _) in released_cells.items() if SEQUENTIAL.match(master)}

    def direction(master, pin):
        if master not in directions or pin not in directions[master]:
            fail(f"no direction for {master}/{pin}")
        return directions[master][pin]

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    # Registers whose next state changed, and those that are new
    targets = []
    for name, (master, _) in cells.items():
        if SEQUENTIAL.match(master) and not master.startswith("sky130_fd_sc_hd__sdlclkp"):
            base = base_name(name)
            if any(pattern.match(base) for pattern in patterns):
                targets.append(name)
    for pattern in patterns:
        if not any(pattern.match(base_name(name)) for name in targets):
            fail(f"pattern {pattern.pattern} matches no register of the patched netlist")
    targets.sort()
    new_registers = [name for name in targets if base_name(name) not in released]

    # Leaves and cones
    def leaf(net):
        if net in ports:
            if ports[net] != "input":
                fail(f"cone reads output port {net}")
            return ["port", net]
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if master.startswith("sky130_sram"):
            return ["pin", name, pin]
        if SEQUENTIAL.match(master):
            if master.startswith("sky130_fd_sc_hd__sdlclkp"):
                fail(f"cone reads the clock gate output {net}")
            return ["reg", base_name(name), pin]
        return None

    cone_cells = {}
    cone_nets = {}
    leaves = {}

    def visit(net):
        if net in cone_nets or net in leaves:
            return
        found = leaf(net)
        if found is not None:
            leaves[net] = found
            return
        name, _ = drivers[net]
        cone_nets[net] = f"{args.prefix}_net_{len(cone_nets)}"
        if name in cone_cells:
            return
        cone_cells[name] = f"{args.prefix}_cell_{len(cone_cells)}"
        master, pins = cells[name]
        for pin, input_net in sorted(pins.items()):
            if direction(master, pin) == "input":
                visit(input_net)

    connections = []
    for name in targets:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if direction(master, pin) != "input" or pin in CLOCK_PINS or pin in RESET_PINS:
                continue
            visit(net)
            connections.append((name, pin, net))

    def reference(net):
        if net in cone_nets:
            return ["net", cone_nets[net]]
        return leaves[net]

    # Cells that a cone output also feeds in the patched netlist are copied
    # once; a cone cell's outputs that nothing in the cones reads are left
    # open.
    def module_path(name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    lines = ["# Generated by eco/cone_patch.py from " + args.netlist + "; do not edit", ""]
    for name in new_registers:
        master, pins = cells[name]
        siblings = [other for other in targets if other not in new_registers
                    and cells[other][1].get("CLK") == pins.get("CLK")
                    and all(cells[other][1].get(pin) == pins.get(pin) for pin in RESET_PINS if pin in pins)
                    and module_path(other) == module_path(name)]
        if not siblings:
            fail(f"new register {name} has no released register with its clock and reset in its module")
        lines.append(f"eco_new_register {{{name}}} {master} {{{base_name(siblings[0])}}}")
    for name, new_name in cone_cells.items():
        master, pins = cells[name]
        pin_list = []
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == "input":
                pin_list.append(f"{pin} {{{' '.join(reference(net))}}}")
            elif net in cone_nets:
                pin_list.append(f"{pin} {{net {cone_nets[net]}}}")
        lines.append(f"eco_cell {master} {{{module_path(name)}{new_name}}} {{{' '.join(pin_list)}}}")
    for name, pin, net in connections:
        lines.append(f"eco_connect {{{base_name(name)}}} {pin} {{{' '.join(reference(net))}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "registers": len(targets),
        "new_registers": new_registers,
        "cone_cells": len(cone_cells),
        "cone_nets": len(cone_nets),
        "leaf_nets": len(leaves),
        "cells_by_master": {},
    }
    for name in cone_cells:
        master = cells[name][0]
        summary["cells_by_master"][master] = summary["cells_by_master"].get(master, 0) + 1
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"cone_patch: {len(targets)} registers ({len(new_registers)} new), {len(cone_cells)} cone cells, "
          f"{len(cone_nets)} cone nets, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
