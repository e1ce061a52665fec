#!/usr/bin/env python3
"""Pin order of the block by edge of its outline, from a DEF."""

import argparse
import csv
import os
import re
import sys

# DEF orientation as a map of a shape's offset (x, y) around the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SIDES = {(0, -1): "bottom", (1, 0): "right", (0, 1): "top", (-1, 0): "left"}
FACING = {(0, -1): "top", (1, 0): "left", (0, 1): "bottom", (-1, 0): "right"}


class DefError(Exception):
    pass


def read_setting(paths, name):
    """A number from the flow settings; a later file overrides an earlier one."""
    value = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+%s\s+(\S+)\s*$" % name, line)
                if match:
                    value = float(match.group(1))
    if value is None:
        raise DefError("%s: no setting %s" % (" ".join(paths), name))
    return value


def read_header_and_pins(path):
    """UNITS, DIEAREA and the PINS section; the file is read only up to END PINS."""
    units = None
    die_text = None
    pin_lines = None
    with open(path, errors="replace") as handle:
        collecting_die = False
        for line in handle:
            stripped = line.strip()
            if pin_lines is not None:
                if re.match(r"END\s+PINS\b", stripped):
                    break
                pin_lines.append(line)
                continue
            if collecting_die:
                die_text += " " + stripped
                collecting_die = ";" not in stripped
                continue
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
            if match:
                units = int(match.group(1))
            elif stripped.startswith("DIEAREA"):
                die_text = stripped
                collecting_die = ";" not in stripped
            elif re.match(r"PINS\s+\d+\s*;", stripped):
                pin_count = int(stripped.split()[1])
                pin_lines = []
        else:
            if pin_lines is not None:
                raise DefError("%s: no END PINS" % path)
    if units is None:
        raise DefError("%s: no UNITS DISTANCE MICRONS" % path)
    if die_text is None:
        raise DefError("%s: no DIEAREA" % path)
    if pin_lines is None:
        raise DefError("%s: no PINS section" % path)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise DefError("%s: DIEAREA has %d points" % (path, len(points)))
    pins = parse_pins(" ".join(pin_lines), path)
    if len(pins) != pin_count:
        raise DefError("%s: PINS says %d, found %d" % (path, pin_count, len(pins)))
    return units, points, pins


def parse_pins(text, path):
    tokens = re.sub(r"([()])", r" \1 ", text).split()
    pins = []
    index = 0

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise DefError("%s: PINS section ends inside a pin" % path)
        values = tokens[index:index + count]
        index += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise DefError("%s: bad point near %s %s" % (path, x, y))
        try:
            return int(x), int(y)
        except ValueError:
            raise DefError("%s: bad point ( %s %s )" % (path, x, y))

    while index < len(tokens):
        dash, name = take(2)
        if dash != "-":
            raise DefError("%s: expected '-' before a pin, found %s" % (path, dash))
        pin = {"name": name.replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        while True:
            token = take(1)[0]
            if token == ";":
                break
            if token != "+":
                raise DefError("%s: pin %s: unexpected %s" % (path, pin["name"], token))
            keyword = take(1)[0]
            if keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER") and port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if keyword == "PORT":
                    continue
            if keyword == "NET":
                take(1)
            elif keyword == "SPECIAL":
                pass
            elif keyword == "DIRECTION":
                pin["direction"] = take(1)[0]
            elif keyword == "USE":
                pin["use"] = take(1)[0]
            elif keyword == "LAYER":
                layer = take(1)[0]
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                first = point()
                second = point()
                port["shapes"].append((layer, first, second))
            elif keyword == "POLYGON":
                layer = take(1)[0]
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    corners.append(point())
                if len(corners) < 3:
                    raise DefError("%s: pin %s: polygon with %d points" % (path, pin["name"], len(corners)))
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                port["shapes"].append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                location = point()
                orientation = take(1)[0]
                if orientation not in ORIENTATIONS:
                    raise DefError("%s: pin %s: orientation %s" % (path, pin["name"], orientation))
                port["place"] = (location, orientation)
            elif keyword in ("GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR", "ANTENNAPINPARTIALMETALAREA",
                             "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAMODEL"):
                take(1)
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    take(1)
            else:
                raise DefError("%s: pin %s: cannot read + %s" % (path, pin["name"], keyword))
        pins.append(pin)
    return pins


def port_rectangles(port):
    """The port's shapes placed on the die, as (layer, x0, y0, x1, y1)."""
    (px, py), orientation = port["place"]
    transform = ORIENTATIONS[orientation]
    rectangles = []
    for layer, (x0, y0), (x1, y1) in port["shapes"]:
        corners = [transform(x0, y0), transform(x1, y1)]
        xs = [px + x for x, _ in corners]
        ys = [py + y for _, y in corners]
        rectangles.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return rectangles


def outline_edges(points):
    """Edges of a rectilinear outline, counterclockwise from the bottom edge, with names."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area == 0:
        raise DefError("DIEAREA has no area")
    if area < 0:
        points = list(reversed(points))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise DefError("DIEAREA is not rectilinear")
        if (x0, y0) == (x1, y1):
            continue
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        # die to the left of the direction of travel, so the outward normal is to the right
        normal = (step[1], -step[0])
        if x0 == x1:
            line, low, high = x0, min(y0, y1), max(y0, y1)
        else:
            line, low, high = y0, min(x0, x1), max(x0, x1)
        on_box = {(0, -1): line == box[1], (1, 0): line == box[2], (0, 1): line == box[3], (-1, 0): line == box[0]}
        outer = on_box[normal]
        name = SIDES[normal] if outer else "notch " + FACING[normal]
        edges.append({"name": name, "normal": normal, "line": line, "low": low, "high": high, "outer": outer})
    # An outline with more than one notch can repeat a name
    names = [edge["name"] for edge in edges]
    seen = {}
    for edge in edges:
        if names.count(edge["name"]) > 1:
            seen[edge["name"]] = seen.get(edge["name"], 0) + 1
            edge["name"] = "%s %d" % (edge["name"], seen[edge["name"]])
    first = min(range(len(edges)), key=lambda i: (edges[i]["name"] != "bottom", edges[i]["low"]))
    return box, edges[first:] + edges[:first]


def edge_of(rectangle, edges, inset):
    """The edge that the shape stands on, or None. Notch edges allow the inset."""
    _, x0, y0, x1, y1 = rectangle
    for edge in edges:
        normal = edge["normal"]
        allowed = 0 if edge["outer"] else inset
        if normal[1]:
            along_low, along_high = x0, x1
            distance = (y0 - edge["line"]) if normal[1] < 0 else (edge["line"] - y1)
        else:
            along_low, along_high = y0, y1
            distance = (x0 - edge["line"]) if normal[0] < 0 else (edge["line"] - x1)
        if 0 <= distance <= allowed and along_low >= edge["low"] and along_high <= edge["high"]:
            return edge
    return None


def pin_order(path, inset_um):
    """Ports by edge, in order along each edge, and the faults found."""
    if not os.path.isfile(path):
        raise DefError("%s: no such file" % path)
    units, points, pins = read_header_and_pins(path)
    box, edges = outline_edges(points)
    inset = round(inset_um * units)
    rows = {edge["name"]: [] for edge in edges}
    faults = []
    for pin in pins:
        if not pin["ports"]:
            faults.append("%s is not placed" % pin["name"])
        for port in pin["ports"]:
            if port["place"] is None or not port["shapes"]:
                faults.append("%s is not placed" % pin["name"])
                continue
            rectangles = port_rectangles(port)
            layer = rectangles[0][0]
            bound = (layer, min(r[1] for r in rectangles), min(r[2] for r in rectangles),
                     max(r[3] for r in rectangles), max(r[4] for r in rectangles))
            edge = edge_of(bound, edges, inset)
            centre = ((bound[1] + bound[3]) / 2.0 / units, (bound[2] + bound[4]) / 2.0 / units)
            if edge is None:
                faults.append("%s lies on no edge of the outline: %s at x %.3f y %.3f" % (pin["name"], layer, *centre))
                continue
            along = centre[0] if edge["normal"][1] else centre[1]
            rows[edge["name"]].append({
                "pin": pin["name"], "direction": pin["direction"], "use": pin["use"], "layer": layer,
                "x": centre[0], "y": centre[1], "along": along, "rectangle": bound,
            })
    for name in rows:
        rows[name].sort(key=lambda row: (row["along"], row["pin"]))
    return {"units": units, "box": box, "edges": edges, "rows": rows, "faults": faults}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--settings", action="append",
                        help="flow settings with notch_pin_inset, repeated for a derivative's own file")
    parser.add_argument("--out", help="CSV to write")
    args = parser.parse_args()

    try:
        inset = read_setting(args.settings or ["flow/settings.tcl"], "notch_pin_inset")
        order = pin_order(args.def_file, inset)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print("pin_order: FAIL: %s" % error)
        return 1

    for fault in order["faults"]:
        print("pin_order: %s" % fault)
    if order["faults"]:
        print("pin_order: FAIL: %d pins off the outline's edges or not placed" % len(order["faults"]))
        return 1

    units = order["units"]
    for edge in order["edges"]:
        rows = order["rows"][edge["name"]]
        axis = "x" if edge["normal"][1] else "y"
        coordinate = "y" if axis == "x" else "x"
        print("pin_order: %-12s %s = %8.3f, %s %8.3f to %8.3f: %3d pins" % (
            edge["name"], coordinate, edge["line"] / units, axis, edge["low"] / units, edge["high"] / units, len(rows)))

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            handle.write("# Generated by scripts/pin_order.py from %s; um, pins by increasing x or y along each edge\n"
                         % args.def_file)
            writer = csv.writer(handle)
            writer.writerow(["edge", "position", "pin", "direction", "use", "layer", "x", "y"])
            for edge in order["edges"]:
                for position, row in enumerate(order["rows"][edge["name"]], start=1):
                    writer.writerow([edge["name"], position, row["pin"], row["direction"], row["use"], row["layer"],
                                     "%.3f" % row["x"], "%.3f" % row["y"]])
    total = sum(len(rows) for rows in order["rows"].values())
    print("pin_order: PASS: %d pin shapes on %d edges" % (total, len(order["edges"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
