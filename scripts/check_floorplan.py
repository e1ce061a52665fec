#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
STAGE1 = re.compile(r"(^|/)stage1_q(\[|\$|$)")
CLOCKS = ("clk", "rx0_clk", "rx1_clk")
CHAIN_DOMAIN = {0: "rx0_clk", 1: "rx1_clk"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(paths):
    """Plain settings of the flow; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Cell sizes, classes and pin directions."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return cells


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "place": None if place is None else (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)),
        }
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        ports = []
        for port in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3), re.S):
            layer, x1, y1, x2, y2, x, y = port.groups()
            ports.append((layer, (int(x) + int(x1)) / units, (int(y) + int(y1)) / units,
                          (int(x) + int(x2)) / units, (int(y) + int(y2)) / units))
        special = "USE POWER" in match.group(3) or "USE GROUND" in match.group(3)
        pins[unescape(match.group(1))] = {"net": unescape(match.group(2)), "ports": ports, "special": special}
    nets = {}
    wire_layers = defaultdict(set)
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            wire_layers[layer].add(name)
    return {"units": units, "die": points, "rows": rows, "components": components,
            "pins": pins, "nets": nets, "wire_layers": wire_layers}


def polygon_area(points):
    area = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def inside_l(x, y, width, height, notch_width, notch_height):
    return 0 <= x <= width and 0 <= y <= height and not (x < notch_width and y < notch_height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a derivative's own file (default flow/settings.tcl)")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--channels", type=int, choices=(1, 2), default=2,
                        help="the size parameter CHANNELS that the layout was built at")
    args = parser.parse_args()
    planned_macros = 7 * args.channels
    chain_domain = dict(CHAIN_DOMAIN) if args.channels == 2 else {0: "rx0_clk"}
    first_core_chain = len(chain_domain)

    failures = Failures()
    try:
        settings = read_settings(args.settings or ["flow/settings.tcl"])
        lef_files = [os.path.join(args.kit, "sky130_fd_sc_hd.lef")]
        lef_files += [os.path.join(args.kit, name) for name in sorted(os.listdir(args.kit))
                      if name.startswith("sky130_sram_") and name.endswith(".lef")]
        cells = read_lef(lef_files)
        layout = read_def(args.def_file)
        die_width = float(settings["die_width"])
        die_height = float(settings["die_height"])
        notch_width = float(settings["notch_width"])
        notch_height = float(settings["notch_height"])
        edge_channel = float(settings["macro_edge_channel"])
        gap = float(settings["macro_gap"])
        halo = float(settings["macro_halo"])
        target = float(settings["start_utilization"])
        tolerance = float(settings["utilization_tolerance"])
        chain_count = int(settings["scan_chain_count"])
        signal_layers = settings["signal_layers"]
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("check_floorplan: FAIL: cannot read inputs: %r" % (error,))
        return 1
    if not layout["components"]:
        print("check_floorplan: FAIL: no components in %s" % args.def_file)
        return 1
    tolerance_um = 0.5

    def in_l(x, y):
        return inside_l(x, y, die_width, die_height, notch_width, notch_height)

    # Outline
    die = layout["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (max(xs) - min(xs)) * (max(ys) - min(ys))
    l_area = polygon_area(die) if len(die) > 2 else box
    failures.check(len(die) == 6, "die outline has %d vertices, an L has 6" % (4 if len(die) == 2 else len(die)))
    failures.check(abs(max(xs) - die_width) < tolerance_um and abs(max(ys) - die_height) < tolerance_um and min(xs) == 0 and min(ys) == 0,
                   "die bounding box is not the %.0f x %.0f um of the settings" % (die_width, die_height))
    failures.check(all(in_l(x, y) or (x <= notch_width + tolerance_um and y <= notch_height + tolerance_um) for x, y in die),
                   "die outline does not follow the L with the lower-left notch")
    expected_l = die_width * die_height - notch_width * notch_height
    failures.check(abs(l_area - expected_l) < 1.0,
                   "L area %.0f um2 is not the %.0f um2 of the settings" % (l_area, expected_l))
    notch_share = (box - l_area) / box
    failures.check(0.2 <= notch_share <= 0.3, "notch is %.1f%% of the bounding box, not about a quarter" % (100 * notch_share))
    failures.check(l_area < 7.0e6, "L area %.3f mm2 is not under 7 mm2" % (l_area / 1e6))
    print("outline: %.1f x %.1f um less a %.1f x %.1f um notch, L %.3f mm2, bounding box %.3f mm2, notch %.1f%%"
          % (die_width, die_height, notch_width, notch_height, l_area / 1e6, box / 1e6, 100 * notch_share))

    # Signal layers
    failures.check(signal_layers == "met1-met4", "signal layers are %s, not met1-met4" % signal_layers)
    for layer, names in layout["wire_layers"].items():
        if layer in ("met5",):
            failures.check(False, "%d signal nets are routed on %s" % (len(names), layer))

    # Macros
    macros = {}
    standard_area = 0.0
    flops = {}
    unplaced = 0
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            failures.check(False, "no LEF for %s (%s)" % (component["master"], name))
            continue
        if component["place"] is None:
            unplaced += 1
            continue
        x, y, orientation = component["place"]
        width, height = cell["width"], cell["height"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if cell["class"].startswith("BLOCK"):
            macros[name] = (x, y, x + width, y + height, orientation)
        elif "tapvpwrvgnd" not in component["master"] and "fill" not in component["master"] and "decap" not in component["master"]:
            standard_area += width * height
        if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"]):
            flops[name] = component["master"]
    failures.check(unplaced == 0, "%d instances are not placed" % unplaced)
    failures.check(len(macros) == planned_macros, "%d macros, %d planned" % (len(macros), planned_macros))

    blocked = 0.0
    for name, (x1, y1, x2, y2, orientation) in sorted(macros.items()):
        failures.check(orientation in ORIENTATIONS, "%s has orientation %s" % (name, orientation))
        corners = [(x1, y1), (x2, y1), (x1, y2), (x2, y2)]
        failures.check(all(in_l(x, y) for x, y in corners), "%s lies outside the L" % name)
        clearance = min(x1, y1, die_width - x2, die_height - y2)
        if x1 < notch_width + tolerance_um and y1 < notch_height + edge_channel:
            clearance = min(clearance, y1 - notch_height)
        if y1 < notch_height + tolerance_um and x1 < notch_width + edge_channel:
            clearance = min(clearance, x1 - notch_width)
        failures.check(clearance >= edge_channel - tolerance_um,
                       "%s is %.1f um from the die edge, at least %.0f needed" % (name, clearance, edge_channel))
        for other, (ox1, oy1, ox2, oy2, _) in macros.items():
            if other <= name:
                continue
            distance = max(ox1 - x2, x1 - ox2, oy1 - y2, y1 - oy2)
            failures.check(distance >= gap - tolerance_um,
                           "%s and %s are %.1f um apart, at least %.0f needed" % (name, other, distance, gap))
        # rows on every face, within the channel in front of it
        faces = {
            "bottom": (x1, y1 - gap / 2, x2, y1),
            "top": (x1, y2, x2, y2 + gap / 2),
            "left": (x1 - gap / 2, y1, x1, y2),
            "right": (x2, y1, x2 + gap / 2, y2),
        }
        for face, (fx1, fy1, fx2, fy2) in faces.items():
            found = any(fy1 <= row_y <= fy2 and row_x1 < fx2 and row_x2 > fx1
                        for row_x1, row_y, row_x2 in layout["rows"])
            failures.check(found, "%s has no placement row in front of its %s face" % (name, face))
        # area that the macro takes from the core, with its channels
        grow = [gap / 2 if x1 - gap / 2 > edge_channel else x1, gap / 2 if y1 - gap / 2 > edge_channel else y1,
                gap / 2 if die_width - x2 - gap / 2 > edge_channel else die_width - x2,
                gap / 2 if die_height - y2 - gap / 2 > edge_channel else die_height - y2]
        blocked += (x2 - x1 + grow[0] + grow[2]) * (y2 - y1 + grow[1] + grow[3])
        print("macro: %-48s %-4s (%8.2f %8.2f) (%8.2f %8.2f)" % (name, ORIENTATIONS.get(orientation, orientation), x1, y1, x2, y2))

    # Keep-outs: no standard cell inside a macro's halo
    intruders = 0
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell is None or component["place"] is None or cell["class"].startswith("BLOCK"):
            continue
        x, y, _ = component["place"]
        for mx1, my1, mx2, my2, _ in macros.values():
            if x + cell["width"] > mx1 - halo + tolerance_um and x < mx2 + halo - tolerance_um and \
                    y + cell["height"] > my1 - halo + tolerance_um and y < my2 + halo - tolerance_um:
                intruders += 1
                break
    failures.check(intruders == 0, "%d cells lie inside a macro's %.0f um halo" % (intruders, halo))

    # Utilization of the free core
    free = l_area - blocked
    utilization = standard_area / free if free > 0 else 1.0
    print("utilization: cells %.0f um2 (taps and fill left out), free core %.3f mm2 (L less %.3f mm2 of macros and channels), %.1f%%, target %.0f%% +- %.0f"
          % (standard_area, free / 1e6, blocked / 1e6, 100 * utilization, 100 * target, 100 * tolerance))
    failures.check(abs(utilization - target) <= tolerance,
                   "utilization %.1f%% is outside %.0f%% +- %.0f" % (100 * utilization, 100 * target, 100 * tolerance))

    # Pin sides
    # Pins on the notch's edges stand notch_pin_inset inside the die, since
    # the router takes the notch as an obstruction.
    inset = float(settings.get("notch_pin_inset", 0.0))
    beside_notch = 100.0

    def side_of(port):
        layer, x1, y1, x2, y2 = port
        if abs(y1 - notch_height - inset) < tolerance_um and x2 <= notch_width + tolerance_um:
            return "notch_top"
        if abs(x1 - notch_width - inset) < tolerance_um and y2 <= notch_height + tolerance_um:
            return "notch_right"
        if abs(x2 - die_width) < tolerance_um and y1 >= notch_height - tolerance_um:
            return "right_upper"
        if abs(x2 - die_width) < tolerance_um:
            return "right_lower"
        if abs(x1) < tolerance_um and notch_height <= y1 and y2 <= notch_height + beside_notch:
            return "left_beside_notch"
        if abs(y1) < tolerance_um and notch_width <= x1 and x2 <= notch_width + beside_notch:
            return "bottom_beside_notch"
        if abs(x1) < tolerance_um and y1 >= notch_height:
            return "left"
        return "other"

    # The receive chains' scan ports stand on the outer edges beside the
    # notch, where the chip's test controller reaches them without crossing
    # the PHY. At CHANNELS = 1 chain 1 is a core chain, and the host edge is
    # the whole right edge.
    def expected_sides(name):
        chain = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if chain and chain.group(2) == "0":
            return {"left_beside_notch"}
        if chain and chain.group(2) == "1" and args.channels == 2:
            return {"bottom_beside_notch"}
        if name.startswith("rx0_"):
            return {"notch_top"}
        if name.startswith("rx1_"):
            return {"notch_right"}
        return {"right_upper"} if args.channels == 2 else {"right_upper", "right_lower"}

    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            for port in pin["ports"]:
                failures.check(port[0] == "met5", "supply pin %s on %s" % (name, port[0]))
            failures.check(len(pin["ports"]) > 0, "supply pin %s has no shape" % name)
            continue
        failures.check(len(pin["ports"]) == 1, "pin %s has %d shapes" % (name, len(pin["ports"])))
        for port in pin["ports"]:
            failures.check(port[0] in ("met2", "met3", "met4"), "pin %s on %s" % (name, port[0]))
            failures.check(side_of(port) in expected_sides(name),
                           "pin %s is on %s, planned %s" % (name, side_of(port), " or ".join(sorted(expected_sides(name)))))

    # Scan chains
    driver_of = {}
    readers = defaultdict(list)
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("net") is not None and pin.startswith(("scan_in", "clk", "rx")):
                    driver_of[net] = ("PIN", pin)
                continue
            master = layout["components"].get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return None
            source, pin = driver_of[net]
            if source == "PIN":
                return pin if pin in CLOCKS else None
            master = layout["components"][source]["master"]
            pins = cells[master]["pins"]
            follow = "CLK" if "CLK" in pins and pins["CLK"] == "INPUT" else "A" if "A" in pins else None
            if follow is None:
                return None
            net = pin_net.get((source, follow))
        return None

    # Buffers and inverters that repair puts into a chain are passed through.
    def is_repeater(inst):
        master = layout["components"].get(inst, {}).get("master", "")
        return re.match(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)", master) is not None

    def output_of(inst):
        for pin, direction in cells[layout["components"][inst]["master"]]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def scan_loads(net):
        """Flops whose SCD the net reaches and scan ports it drives, through repeaters."""
        found_flops = []
        found_ports = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found_ports.append(pin)
                elif pin == "SCD" and inst in flops:
                    found_flops.append(inst)
                elif is_repeater(inst) and pin == "A":
                    pending.append(output_of(inst))
        return found_flops, found_ports

    chained = {}
    lengths = {}
    for index in range(chain_count):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        chain = []
        ports = []
        seen = set()
        while net is not None:
            nexts, ports = scan_loads(net)
            if not nexts:
                break
            if not failures.check(len(nexts) == 1, "chain %d forks after %d flops" % (index, len(chain))):
                break
            inst = nexts[0]
            if inst in seen:
                failures.check(False, "chain %d loops" % index)
                break
            seen.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
        failures.check(bool(chain), "chain %d is missing" % index)
        if not chain:
            continue
        failures.check(ports == ["scan_out[%d]" % index], "chain %d ends on %s, not scan_out[%d]" % (index, ports or "nothing", index))
        failures.check(not STAGE1.search(chain[-1]), "chain %d ends on a synchronizer's first stage %s" % (index, chain[-1]))
        domains = {clock_of(inst) for inst in chain}
        expected = chain_domain.get(index, "clk")
        failures.check(domains == {expected}, "chain %d holds flops of %s, planned %s alone"
                       % (index, ", ".join(sorted(str(domain) for domain in domains)), expected))
        for inst in chain:
            failures.check(inst not in chained, "%s is on chains %s and %d" % (inst, chained.get(inst), index))
            chained[inst] = index
        lengths[index] = len(chain)
    missing = [name for name in flops if name not in chained]
    failures.check(not missing, "%d scan flops are on no chain, first %s" % (len(missing), missing[:1]))
    plain = [name for name, component in layout["components"].items() if re.match(r"sky130_fd_sc_hd__e?df", component["master"])]
    failures.check(not plain, "%d flops are not scan flops, first %s" % (len(plain), plain[:1]))
    core = [lengths[index] for index in lengths if index >= first_core_chain]
    if core:
        failures.check(max(core) - min(core) <= max(2, 0.02 * max(core)),
                       "core chains are not balanced: %d to %d flops" % (min(core), max(core)))
    print("chains: %s" % " ".join("%d:%d" % item for item in sorted(lengths.items())))

    if failures.items:
        for message in failures.items:
            print("FAIL: " + message)
        print("check_floorplan: FAIL: %s: %d findings" % (args.def_file, len(failures.items)))
        return 1
    print("check_floorplan: PASS: %s" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
