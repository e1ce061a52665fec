#!/usr/bin/env python3
"""Sign-off's instance power grouped by class and by unit, with the SRAM clock pins and the clock gates."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

# Sign-off adds this to every SRAM's Liberty power, the specification's IR basis.
SRAM_BASIS_MW = 8.0
TOLERANCE_MW = 0.1
# A register clock pin toggling at this share of its clock's rate or more is free.
FULL_RATE = 0.999

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"^(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$")
GATE = re.compile(r"^s?dlclkp_\d+$")
REGISTER = re.compile(r"^(s?e?df\w*|dl[xr]\w*)_\d+$")
PHYSICAL = re.compile(r"^(fill|decap|diode|tap\w*)_\d+$")
BUFFER_OUTPUT = ("X", "Y")
REGISTER_CLOCK = ("CLK", "CLK_N", "GATE", "GATE_N")
MACRO_CLOCK = ("clk0", "clk1")

CLASSES = [
    ("sram_clock", "SRAM clock pins (Liberty)"),
    ("sram_other", "SRAM other (Liberty)"),
    ("sram_basis", "SRAM sign-off basis, 8 mW each"),
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("gated", "registers behind a gate"),
    ("free", "free registers"),
    ("logic", "logic"),
    ("physical", "fill, tap, diode and decap"),
]

# Sign-off's own groups, as the timer forms them: an instance whose outputs
# are all clock nets counts as clock, so the gates go with the tree.
SIGNOFF_GROUPS = [
    ("clock_power_mw", ["tree", "gate"]),
    ("sequential_power_mw", ["gated", "free"]),
    ("combinational_power_mw", ["logic", "physical"]),
    ("macro_power_mw", ["sram_clock", "sram_other", "sram_basis"]),
]

NUMBER = r"[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?"
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(%s) (%s)\}$' % (NUMBER, NUMBER))
# The loop that sign-off appends to apply the values
ACTIVITY_LOOP = re.compile(r"^\s*(foreach \{objects setter\} .*\{|foreach object \$objects \{|set name \[string map .*\]|"
                           r"if \{\[info exists ::so::activity\(\$name\)\]\} \{.*\}|\})$")
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) -period (%s) \[get_ports \{?([^\s{}]+)\}?\]\s*$" % NUMBER)


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def open_input(path):
    if not os.path.isfile(path):
        fail("%s: no such file" % path)
    return open(path, encoding="utf-8", errors="replace")


def unescape(name):
    return name.replace("\\", "")


def read_report(path):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s:%d: does not parse: %s" % (path, error.lineno, error.msg))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail("%s: no figures" % path)
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail("%s: no figure %s" % (path, name))
        values[name] = float(value)
    return values


def read_instances(path):
    instances = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail("%s:1: no column %s" % (path, column))
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or not line.endswith("\n"):
                    raise ValueError
                row = {column: fields[index[column]] for column in ("instance", "cell")}
                for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    row[column] = float(fields[index[column]])
                    if not math.isfinite(row[column]):
                        raise ValueError
            except ValueError:
                fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip("\n")[:120]))
            if row["instance"] in instances:
                fail("%s:%d: instance %s listed twice" % (path, number, row["instance"]))
            parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            if abs(parts - row["total_w"]) > 1e-9 + 1e-6 * abs(row["total_w"]):
                fail("%s:%d: total_w is not the sum of its parts" % (path, number))
            instances[row["instance"]] = row
    if not instances:
        fail("%s: no instances" % path)
    return instances


def read_activity(path):
    activity = {}
    loop_started = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            match = ACTIVITY.match(text)
            if match and not loop_started:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            elif ACTIVITY_LOOP.match(text):
                loop_started = True
            elif text.strip() == "":
                continue
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, text[:120]))
    if not activity:
        fail("%s: no activity" % path)
    return activity


def read_clocks(path):
    clocks = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("create_clock"):
                continue
            match = CREATE_CLOCK.match(line)
            if not match:
                fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip()[:120]))
            clocks[match.group(3)] = (match.group(1), float(match.group(2)))
    if not clocks:
        fail("%s: no create_clock" % path)
    return clocks


def liberty_group(text, start, path):
    """The position of the brace that follows start, and the text between it and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening + 1, text[opening + 1:position]
    fail("%s:%d: group never closes" % (path, text.count("\n", 0, start) + 1))


def read_macro_liberty(path):
    """Cell name and the energy of one rising and one falling edge on each clock pin, in pJ."""
    with open_input(path) as handle:
        text = handle.read()
    units = {}
    for name, unit in (("time_unit", "s"), ("voltage_unit", "V"), ("current_unit", "A")):
        match = re.search(r'\b%s\s*:\s*"1(p|n|u|m|)%s"\s*;' % (name, unit), text)
        if not match:
            fail("%s: no %s that parses" % (path, name))
        units[name] = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[match.group(1)]
    energy_unit = units["time_unit"] * units["voltage_unit"] * units["current_unit"] / 1e-12
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        fail("%s: %d cells, one expected" % (path, len(cells)))
    pins = {}
    for pin in MACRO_CLOCK:
        match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, text)
        if not match:
            fail("%s: no pin %s" % (path, pin))
        offset, body = liberty_group(text, match.start(), path)
        line = text.count("\n", 0, match.start()) + 1
        edges = {}
        for edge in ("rise_power", "fall_power"):
            values = []
            for found in re.finditer(r"\b%s\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*\}" % edge, body):
                try:
                    values.append(float(found.group(1)))
                except ValueError:
                    fail("%s:%d: %s of %s does not parse: %s"
                         % (path, text.count("\n", 0, offset + found.start(1)) + 1, edge, pin, found.group(1)))
            groups = len(re.findall(r"\b%s\s*\(" % edge, body))
            if not values or len(values) != groups:
                fail("%s:%d: %s of %s does not parse as a scalar table" % (path, line, edge, pin))
            # One energy an edge is taken for every when condition. Energies
            # that depend on the condition would need its probability.
            if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                fail("%s:%d: %s of %s differs between its when conditions" % (path, line, edge, pin))
            edges[edge] = values[0] * energy_unit
        pins[pin] = edges
    return cells[0], pins


def read_def(path):
    """Components with cell and origin (um), and nets with their connections."""
    components = {}
    nets = {}
    section = None
    scale = None
    net = None
    in_connections = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                net = None
                continue
            if section == "components":
                match = re.match(r"^- (\S+) (\S+)\s*(.*);$", text)
                if not match:
                    fail("%s:%d: unparsed line: %s" % (path, number, text[:120]))
                where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                origin = None
                if where and scale:
                    origin = (int(where.group(1)) / scale, int(where.group(2)) / scale)
                components[unescape(match.group(1))] = (match.group(2), origin)
            else:
                if text.startswith("- "):
                    name = text.split()[1]
                    net = nets.setdefault(unescape(name), [])
                    in_connections = True
                    text = text[2 + len(name):]
                elif text.startswith("(") and in_connections:
                    pass
                elif text.startswith("+") or text.startswith("NEW") or text.startswith("(") or text == ";":
                    in_connections = False
                    continue
                else:
                    fail("%s:%d: unparsed line: %s" % (path, number, text[:120]))
                cut = min([position for position in (text.find(" + "), text.find(";")) if position >= 0] + [len(text)])
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text[:cut]):
                    net.append((unescape(instance), pin))
                if cut < len(text):
                    in_connections = False
    if scale is None or not components or not nets:
        fail("%s: no UNITS, COMPONENTS or NETS section" % path)
    return components, nets


def short_cell(cell):
    return cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell


def cell_kind(cell, macros):
    if cell in macros:
        return "macro"
    name = short_cell(cell)
    if GATE.match(name):
        return "gate"
    if BUFFER.match(name):
        return "buffer"
    if REGISTER.match(name):
        return "register"
    if PHYSICAL.match(name):
        return "physical"
    return "logic"


def trace_clocks(clocks, components, nets, macros):
    """Walks every clock from its port through buffers, inverters and gates.
    Returns the tree cells, each gate with its sinks, and the sinks with
    their clock and the gate above them."""
    pins_of = defaultdict(dict)
    for net_name, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net_name
    port_nets = {}
    for net_name, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin in clocks:
                port_nets[pin] = net_name
    tree = {}
    gates = {}
    sinks = {}
    for port in clocks:
        clock = clocks[port][0]
        if port not in port_nets:
            fail("the DEF has no net on clock port %s" % port)
        queue = [(port_nets[port], None, None)]
        visited = set()
        while queue:
            net_name, gate, driver = queue.pop()
            if net_name in visited:
                continue
            visited.add(net_name)
            for instance, pin in nets[net_name]:
                if instance == "PIN" or instance == driver:
                    continue
                if instance not in components:
                    fail("net %s connects %s, which the DEF does not place" % (net_name, instance))
                kind = cell_kind(components[instance][0], macros)
                outputs = pins_of[instance]
                if kind == "buffer" and pin == "A":
                    # A dummy load of the tree drives no net, and still counts as tree.
                    tree[instance] = (clock, gate)
                    for name in BUFFER_OUTPUT:
                        if name in outputs:
                            queue.append((outputs[name], gate, instance))
                elif kind == "gate" and pin == "CLK":
                    gates[instance] = {"clock": clock, "sinks": [], "gates": []}
                    if gate:
                        gates[gate]["gates"].append(instance)
                    if "GCLK" in outputs:
                        queue.append((outputs["GCLK"], instance, instance))
                elif (kind == "register" and pin in REGISTER_CLOCK) or (kind == "macro" and pin in MACRO_CLOCK):
                    sinks[(instance, pin)] = {"clock": clock, "port": port, "gate": gate}
                    if gate:
                        gates[gate]["sinks"].append((instance, pin))
                elif kind != "physical":
                    fail("clock net %s reaches %s/%s (%s), neither a tree cell nor a clock pin"
                         % (net_name, instance, pin, components[instance][0]))
    return tree, gates, sinks


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def rate(activity, key):
    """Rising edges a second on a pin or port."""
    if key not in activity:
        fail("the activity gives no value for %s" % key)
    return activity[key][0] / 2.0


def unit_of(instance, in_tree):
    if in_tree:
        return "clock tree"
    parts = instance.split("/")
    if parts[0] == "u_jse" and len(parts) > 1:
        parts = parts[1:]
    if len(parts) == 1:
        return "top level"
    top = parts[0]
    if "channel" in top:
        if len(parts) == 2:
            return top + " (own cells)"
        return top + "/" + parts[1]
    return top


def analyse(run, def_path):
    report_path = os.path.join(run, "report.json")
    figures = read_report(report_path)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    clocks = read_clocks(os.path.join(run, "power", "mode.sdc"))
    macros = {}
    for name in ("macro0.lib", "macro1.lib"):
        cell, pins = read_macro_liberty(os.path.join(run, "power", name))
        macros[cell] = pins
    components, nets = read_def(def_path)

    missing = [name for name in components if name not in instances]
    extra = [name for name in instances if name not in components]
    if missing or extra:
        fail("instances.tsv and %s differ: %d components without power, %d power rows without a component (first: %s)"
             % (def_path, len(missing), len(extra), (missing + extra)[0]))

    for port, (clock, period) in clocks.items():
        edges = rate(activity, port)
        if abs(edges * period * 1e-9 - 1.0) > 1e-3:
            fail("clock %s: the activity gives %.6g edges a second on %s, the SDC a period of %g ns" % (clock, edges, port, period))

    tree, gates, sinks = trace_clocks(clocks, components, nets, macros)
    if not sinks:
        fail("no clock reaches a register or SRAM clock pin")

    classes = defaultdict(float)
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    by_clock = defaultdict(lambda: defaultdict(float))
    gate_tree = defaultdict(float)
    register_power = {}
    sram_pins = []
    gated_full_rate = 0
    for name, row in instances.items():
        kind = cell_kind(row["cell"], macros)
        power = row["total_w"] * 1e3
        unit = unit_of(name, name in tree)
        if kind == "macro":
            clock_mw = 0.0
            for pin in MACRO_CLOCK:
                edges = rate(activity, pin_key(name, pin))
                energy = macros[row["cell"]][pin]
                pin_mw = edges * (energy["rise_power"] + energy["fall_power"]) * 1e-12 * 1e3
                sram_pins.append((name, pin, energy["rise_power"], edges, pin_mw))
                clock_mw += pin_mw
                if (name, pin) in sinks:
                    by_clock[sinks[(name, pin)]["clock"]]["sram_clock"] += pin_mw
            if power - clock_mw < -1e-6:
                fail("%s: its clock pins take %.4f mW by the view, more than its %.4f mW in instances.tsv" % (name, clock_mw, power))
            parts = [("sram_clock", clock_mw), ("sram_other", power - clock_mw), ("sram_basis", SRAM_BASIS_MW)]
            counts["sram_clock"] += 1
            counts["sram_other"] += 1
            counts["sram_basis"] += 1
        else:
            clock = None
            if name in tree:
                group = "tree"
                clock, gate = tree[name]
                if gate:
                    gate_tree[gate] += power
                    by_clock[clock]["tree_gated"] += power
            elif kind == "gate":
                group = "gate"
                clock = gates[name]["clock"] if name in gates else None
            elif kind == "register":
                clock_pins = [(name, pin) for pin in REGISTER_CLOCK if (name, pin) in sinks]
                if not clock_pins:
                    fail("register %s: no clock reaches its clock pin" % name)
                sink = sinks[clock_pins[0]]
                clock = sink["clock"]
                full = rate(activity, sink["port"])
                own = rate(activity, pin_key(*clock_pins[0]))
                group = "free" if own >= FULL_RATE * full else "gated"
                if group == "free" and sink["gate"]:
                    gated_full_rate += 1
                register_power[name] = power
            elif kind == "physical":
                group = "physical"
            else:
                group = "logic"
            parts = [(group, power)]
            counts[group] += 1
            if clock:
                by_clock[clock][group] += power
        for group, value in parts:
            classes[group] += value
            units[unit][group] += value

    total = sum(classes.values())
    difference = total - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        fail("the classes add up to %.3f mW, sign-off's power_mw in %s is %.3f mW (%+.3f, more than %.1f mW)"
             % (total, report_path, figures["power_mw"], difference, TOLERANCE_MW))

    gate_rows = []
    for name, gate in gates.items():
        clock_in = rate(activity, pin_key(name, "CLK"))
        clock_out = rate(activity, pin_key(name, "GCLK"))
        points = [components[instance][1] for instance, pin in gate["sinks"] if components[instance][1]]
        span = 0.0
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
        registers = sum(1 for instance, pin in gate["sinks"] if pin in REGISTER_CLOCK)
        macro_pins = len(gate["sinks"]) - registers
        behind = sum(register_power.get(instance, 0.0) for instance, pin in gate["sinks"])
        gate_rows.append({
            "gate": name, "clock": gate["clock"], "registers": registers, "macro_pins": macro_pins,
            "nested": len(gate["gates"]), "span_um": span,
            "duty": clock_out / clock_in if clock_in > 0 else 0.0,
            "gate_mw": instances[name]["total_w"] * 1e3, "tree_mw": gate_tree[name], "registers_mw": behind,
        })
    gate_rows.sort(key=lambda row: (-(row["registers"] + row["macro_pins"]), row["gate"]))

    return {
        "run": run, "def": def_path, "figures": figures, "classes": classes, "counts": counts,
        "units": units, "sram_pins": sram_pins, "gates": gate_rows, "total": total, "difference": difference,
        "clocks": clocks, "by_clock": by_clock, "tree_count": len(tree),
        "gated_full_rate": gated_full_rate, "sinks": len(sinks),
    }


def print_tables(result, out):
    write = out.write
    figures = result["figures"]
    classes = result["classes"]
    write("Power by class, %s (mW)\n" % result["run"])
    write("%-36s %8s %10s %7s\n" % ("class", "cells", "mW", "share"))
    for key, label in CLASSES:
        write("%-36s %8d %10.3f %6.1f%%\n" % (label, result["counts"][key], classes[key], 100.0 * classes[key] / figures["power_mw"]))
    write("%-36s %8s %10.3f\n" % ("total", "", result["total"]))
    write("%-36s %8s %10.3f\n" % ("sign-off power_mw", "", figures["power_mw"]))
    write("The classes add up to sign-off's power_mw within %.1f mW (%+.4f mW).\n" % (TOLERANCE_MW, result["difference"]))
    write("Sign-off counts each SRAM at its Liberty power plus %.0f mW, so the %d SRAMs carry %.0f mW beyond their Liberty power.\n\n"
          % (SRAM_BASIS_MW, result["counts"]["sram_basis"], classes["sram_basis"]))

    write("Against sign-off's groups (mW)\n")
    write("%-24s %10s %10s %9s  %s\n" % ("sign-off figure", "sign-off", "classes", "diff", "classes summed"))
    for figure, keys in SIGNOFF_GROUPS:
        mine = sum(classes[key] for key in keys)
        labels = " + ".join(label for key, label in CLASSES if key in keys)
        write("%-24s %10.3f %10.3f %+9.3f  %s\n" % (figure, figures[figure], mine, mine - figures[figure], labels))
    write("\n")

    write("Clock network by clock (mW)\n")
    write("%-10s %10s %12s %8s %10s %10s %10s %10s\n"
          % ("clock", "tree", "behind gates", "gates", "gated regs", "free regs", "SRAM clk", "total"))
    for clock in sorted(result["by_clock"]):
        values = result["by_clock"][clock]
        row = [values[key] for key in ("tree", "tree_gated", "gate", "gated", "free", "sram_clock")]
        write("%-10s %10.3f %12.3f %8.3f %10.3f %10.3f %10.3f %10.3f\n"
              % (clock, row[0], row[1], row[2], row[3], row[4], row[5], row[0] + sum(row[2:])))
    write("The column behind gates is the part of the tree below a clock gate, already counted in tree.\n\n")

    write("Power by unit and class (mW)\n")
    columns = [key for key, label in CLASSES]
    heads = ["SRAM clk", "SRAM oth", "SRAM 8mW", "tree", "gates", "gated", "free", "logic", "phys"]
    write("%-36s" % "unit" + "".join("%9s" % head for head in heads) + "%10s\n" % "total")
    def unit_row(label, values):
        write("%-36s" % label + "".join("%9.3f" % values[key] for key in columns) + "%10.3f\n" % sum(values.values()))

    units = result["units"]
    order = sorted(units, key=lambda name: (name in ("top level", "clock tree"), name))
    for position, unit in enumerate(order):
        unit_row(unit, units[unit])
        top = unit.split("/")[0].split(" ")[0]
        following = order[position + 1].split("/")[0].split(" ")[0] if position + 1 < len(order) else None
        if "channel" in top and following != top:
            members = [units[name] for name in order if name.split("/")[0].split(" ")[0] == top]
            unit_row(top + ", all units", {key: sum(values[key] for values in members) for key in columns})
    write("Top level holds the repair, port and antenna buffers that the layout adds outside the units, and the fill.\n\n")

    write("SRAM clock pins (port 0 on clk0, port 1 on clk1)\n")
    write("%-56s %5s %10s %12s %9s\n" % ("macro", "pin", "pJ/edge", "rises/us", "mW"))
    for name, pin, energy, edges, power in sorted(result["sram_pins"]):
        write("%-56s %5s %10.4f %12.3f %9.4f\n" % (name, pin, energy, edges / 1e6, power))
    write("Each pin's power is its rising and falling edge energy times its rising edges a second.\n\n")

    gates = result["gates"]
    write("Clock gates: %d, with %d register and %d SRAM clock pins behind them\n"
          % (len(gates), sum(row["registers"] for row in gates), sum(row["macro_pins"] for row in gates)))
    write("%-66s %-8s %6s %5s %6s %8s %7s %8s %8s %8s\n"
          % ("gate", "clock", "regs", "srams", "nested", "span um", "duty", "gate mW", "tree mW", "regs mW"))
    for row in gates:
        write("%-66s %-8s %6d %5d %6d %8.0f %7.4f %8.4f %8.3f %8.3f\n"
              % (row["gate"], row["clock"], row["registers"], row["macro_pins"], row["nested"], row["span_um"],
                 row["duty"], row["gate_mw"], row["tree_mw"], row["registers_mw"]))
    write("Span is the width plus the height of the box around the sinks' cell origins. Duty is the gate's GCLK\n"
          "rising edges over its CLK rising edges in the workload.\n\n")

    write("Clock sinks traced: %d; tree buffers and inverters: %d\n" % (result["sinks"], result["tree_count"]))
    write("Registers behind a gate that toggle at their clock's full rate (counted as free): %d\n" % result["gated_full_rate"])


def write_tsv(result, path):
    with open(path, "w") as handle:
        handle.write("table\tname\tfield\tvalue\n")
        for key, label in CLASSES:
            handle.write("class\t%s\tmW\t%.6f\n" % (key, result["classes"][key]))
            handle.write("class\t%s\tcells\t%d\n" % (key, result["counts"][key]))
        handle.write("class\ttotal\tmW\t%.6f\n" % result["total"])
        for figure in FIGURES:
            handle.write("signoff\t%s\tmW\t%.6f\n" % (figure, result["figures"][figure]))
        for clock, values in sorted(result["by_clock"].items()):
            for key, value in sorted(values.items()):
                handle.write("clock\t%s\t%s\t%.6f\n" % (clock, key, value))
        for unit, values in sorted(result["units"].items()):
            for key, label in CLASSES:
                if values[key]:
                    handle.write("unit\t%s\t%s\t%.6f\n" % (unit, key, values[key]))
        for name, pin, energy, edges, power in sorted(result["sram_pins"]):
            handle.write("sram_pin\t%s/%s\tpj_per_edge\t%.6f\n" % (name, pin, energy))
            handle.write("sram_pin\t%s/%s\trises_per_s\t%.6g\n" % (name, pin, edges))
            handle.write("sram_pin\t%s/%s\tmW\t%.6f\n" % (name, pin, power))
        for row in result["gates"]:
            for field in ("clock", "registers", "macro_pins", "nested", "span_um", "duty", "gate_mw", "tree_mw", "registers_mw"):
                value = row[field]
                handle.write("gate\t%s\t%s\t%s\n" % (row["gate"], field, value if isinstance(value, str) else "%.6g" % value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of one level")
    parser.add_argument("--def", dest="def_path", help="final DEF (default: RUN/layout/final.def)")
    parser.add_argument("--out", help="write the tables as TSV")
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(args.run, "layout", "final.def")
    try:
        result = analyse(args.run, def_path)
    except InputError as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
        return 1
    print_tables(result, sys.stdout)
    if args.out:
        write_tsv(result, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
