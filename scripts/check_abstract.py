#!/usr/bin/env python3
"""Compare a block's LEF abstract with a released one, or write the summary that stands for it."""

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SUMMARY_TITLE = "# Abstract summary"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unparsed(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.properties = {}
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []


def decimal(text, path, number):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unparsed("%s:%d: not a number: %s" % (path, number, text))


def micron(value):
    return format(value.normalize(), "f") if value else "0"


def shape_of(kind, values, path, number):
    coordinates = [decimal(value, path, number) for value in values]
    if kind == "RECT":
        if len(coordinates) != 4:
            raise Unparsed("%s:%d: RECT needs four numbers" % (path, number))
        x0, x1 = sorted(coordinates[0::2])
        y0, y1 = sorted(coordinates[1::2])
        coordinates = [x0, y0, x1, y1]
    elif kind != "POLYGON" or len(coordinates) < 6 or len(coordinates) % 2:
        raise Unparsed("%s:%d: %s needs three points or more" % (path, number, kind))
    return (kind,) + tuple(micron(value) for value in coordinates)


def shape_text(layer, shape):
    return "%s %s %s" % (layer, shape[0], " ".join(shape[1:]))


# LEF reader
# One statement a line, as the layout tool writes it. A line that fits no
# statement below fails the check, rather than being skipped.
LEF_SKIPPED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE)\b.*;$")
PIN_SKIPPED = re.compile(r"^ANTENNA[A-Z]+\s.*;$")
SHAPE = re.compile(r"^(RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?((?:%s\s+)+)?;$" % NUMBER)


def read_lef(path):
    macros = {}
    context = ["library"]
    macro = pin = port = layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = context[-1]
        if where == "library":
            if LEF_SKIPPED.match(line):
                continue
            if words == ["UNITS"]:
                context.append("units")
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                if macro.name in macros:
                    raise Unparsed("%s:%d: MACRO %s given twice" % (path, number, macro.name))
                macros[macro.name] = macro
                context.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                context.append("ended")
                continue
        elif where == "units":
            if words == ["END", "UNITS"]:
                context.pop()
                continue
            if re.match(r"^DATABASE\s+MICRONS\s+\d+\s*;$", line):
                continue
        elif where == "macro":
            if words == ["END", macro.name]:
                context.pop()
                continue
            if line.endswith(";") and words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                macro.properties[words[0]] = " ".join(line[:-1].split()[1:])
                continue
            match = re.match(r"^SIZE\s+(%s)\s+BY\s+(%s)\s*;$" % (NUMBER, NUMBER), line)
            if match:
                width, height = (micron(decimal(match.group(index), path, number)) for index in (1, 2))
                macro.properties["SIZE"] = "%s BY %s" % (width, height)
                continue
            if words[0] == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    raise Unparsed("%s:%d: PIN %s given twice" % (path, number, words[1]))
                pin = macro.pins[words[1]] = Pin(words[1])
                context.append("pin")
                continue
            if words == ["OBS"]:
                layer = None
                context.append("obs")
                continue
        elif where == "pin":
            if words == ["END", pin.name]:
                context.pop()
                continue
            match = re.match(r"^(DIRECTION|USE|SHAPE)\s+(\S+)\s*;$", line)
            if match:
                setattr(pin, match.group(1).lower(), match.group(2))
                continue
            if PIN_SKIPPED.match(line):
                continue
            if words == ["PORT"]:
                port = []
                layer = None
                context.append("port")
                continue
        elif where in ("port", "obs"):
            if words == ["END"]:
                if where == "port":
                    if not port:
                        raise Unparsed("%s:%d: PORT of pin %s has no shape" % (path, number, pin.name))
                    pin.ports.append(tuple(sorted(port)))
                context.pop()
                continue
            match = re.match(r"^LAYER\s+(\S+)\s*;$", line)
            if match:
                layer = match.group(1)
                continue
            if where == "port" and re.match(r"^CLASS\s+\S+\s*;$", line):
                continue
            match = SHAPE.match(line)
            if match and layer is not None:
                shape = shape_of(match.group(1), (match.group(2) or "").split(), path, number)
                if where == "port":
                    port.append((layer,) + shape)
                else:
                    macro.obstructions.setdefault(layer, []).append(shape)
                continue
        raise Unparsed("%s:%d: unparsed line: %s" % (path, number, raw.strip()))
    if context[-1] not in ("library", "ended"):
        raise Unparsed("%s: ends inside %s" % (path, context[-1]))
    return macros


# Summary reader and writer
# The summary holds exactly what is compared, one record a line:
#   property NAME VALUE, pin NAME DIRECTION USE SHAPE ('-' where not given),
#   port PIN INDEX LAYER RECT|POLYGON NUMBERS, obs LAYER RECT|POLYGON NUMBERS,
#   and a closing line with the counts, so that a cut-off file fails.
def summary_lines(macro):
    lines = ["macro %s" % macro.name]
    for key in sorted(macro.properties):
        lines.append("property %s %s" % (key, macro.properties[key]))
    port_count = 0
    for name in sorted(macro.pins):
        pin = macro.pins[name]
        lines.append("pin %s %s %s %s" % (name, pin.direction or "-", pin.use or "-", pin.shape or "-"))
        for index, port in enumerate(sorted(pin.ports), 1):
            port_count += 1
            for entry in port:
                lines.append("port %s %d %s" % (name, index, shape_text(entry[0], entry[1:])))
    obstruction_count = 0
    for layer in sorted(macro.obstructions):
        for shape in sorted(macro.obstructions[layer]):
            obstruction_count += 1
            lines.append("obs %s" % shape_text(layer, shape))
    lines.append("end %s pins %d ports %d obs %d" % (macro.name, len(macro.pins), port_count, obstruction_count))
    return lines


def read_summary(path):
    macros = {}
    macro = None
    ports = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "macro" and len(words) == 2 and macro is None:
                macro = macros[words[1]] = Macro(words[1])
                ports = {}
                continue
            if macro is not None and words[0] == "property" and len(words) >= 3:
                macro.properties[words[1]] = " ".join(words[2:])
                continue
            if macro is not None and words[0] == "pin" and len(words) == 5 and words[1] not in macro.pins:
                pin = macro.pins[words[1]] = Pin(words[1])
                pin.direction, pin.use, pin.shape = [None if word == "-" else word for word in words[2:]]
                continue
            if macro is not None and words[0] == "port" and len(words) >= 8 and words[1] in macro.pins:
                shape = shape_of(words[4], words[5:], path, number)
                ports.setdefault((words[1], int(words[2])), []).append((words[3],) + shape)
                continue
            if macro is not None and words[0] == "obs" and len(words) >= 7:
                macro.obstructions.setdefault(words[1], []).append(shape_of(words[2], words[3:], path, number))
                continue
            if macro is not None and words[0] == "end" and len(words) == 8 and words[1] == macro.name:
                for (name, _), port in sorted(ports.items()):
                    macro.pins[name].ports.append(tuple(sorted(port)))
                counts = (len(macro.pins), sum(len(pin.ports) for pin in macro.pins.values()),
                          sum(len(shapes) for shapes in macro.obstructions.values()))
                if words[2::2] != ["pins", "ports", "obs"] or tuple(int(word) for word in words[3::2]) != counts:
                    raise Unparsed("%s:%d: counts do not match the records above: %s" % (path, number, line))
                macro = None
                continue
        except ValueError:
            pass
        raise Unparsed("%s:%d: unparsed line: %s" % (path, number, line))
    if macro is not None:
        raise Unparsed("%s: summary of %s has no closing line" % (path, macro.name))
    return macros


def read_abstract(path):
    with open(path) as handle:
        first = handle.readline()
    return read_summary(path) if first.startswith(SUMMARY_TITLE) else read_lef(path)


# Comparison
def extent(shapes):
    xs = [Decimal(value) for shape in shapes for value in shape[1::2]]
    ys = [Decimal(value) for shape in shapes for value in shape[2::2]]
    return " ".join(micron(value) for value in (min(xs), min(ys), max(xs), max(ys)))


def listed(items, limit):
    shown = []
    for item in items[:limit]:
        if isinstance(item[0], tuple):
            shown.append("PORT " + ", ".join(shape_text(entry[0], entry[1:]) for entry in item))
        else:
            shown.append(" ".join(item))
    more = " and %d more" % (len(items) - limit) if len(items) > limit else ""
    return " | ".join(shown) + more


def compare(macro, reference, obstruction_shapes, limit):
    differences = []
    for key in sorted(set(macro.properties) | set(reference.properties)):
        value, wanted = macro.properties.get(key, "none"), reference.properties.get(key, "none")
        if value != wanted:
            differences.append("%s is %s, reference %s" % (key, value, wanted))

    for name in sorted(set(reference.pins) - set(macro.pins)):
        differences.append("pin %s is missing" % name)
    for name in sorted(set(macro.pins) - set(reference.pins)):
        differences.append("pin %s is not in the reference" % name)
    for name in sorted(set(macro.pins) & set(reference.pins)):
        pin, wanted = macro.pins[name], reference.pins[name]
        for field in ("direction", "use", "shape"):
            if getattr(pin, field) != getattr(wanted, field):
                differences.append("pin %s: %s %s, reference %s" % (
                    name, field.upper(), getattr(pin, field) or "none", getattr(wanted, field) or "none"))
        ports, wanted_ports = Counter(pin.ports), Counter(wanted.ports)
        if ports != wanted_ports:
            differences.append("pin %s: ports differ: only here %s; only in the reference %s" % (
                name, listed(sorted((ports - wanted_ports).elements()), limit) or "none",
                listed(sorted((wanted_ports - ports).elements()), limit) or "none"))

    for layer in sorted(set(reference.obstructions) - set(macro.obstructions)):
        differences.append("OBS layer %s is missing" % layer)
    for layer in sorted(set(macro.obstructions) - set(reference.obstructions)):
        differences.append("OBS layer %s is not in the reference" % layer)
    notes = []
    for layer in sorted(set(macro.obstructions) & set(reference.obstructions)):
        shapes, wanted = Counter(macro.obstructions[layer]), Counter(reference.obstructions[layer])
        if extent(shapes) != extent(wanted):
            differences.append("OBS %s: extent %s, reference %s" % (layer, extent(shapes), extent(wanted)))
        if shapes != wanted:
            text = "OBS %s: %d shapes, reference %d; only here: %s; only in the reference: %s" % (
                layer, sum(shapes.values()), sum(wanted.values()),
                listed(sorted((shapes - wanted).elements()), limit) or "none",
                listed(sorted((wanted - shapes).elements()), limit) or "none")
            (differences if obstruction_shapes else notes).append(text)
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", help="a summary written by --write-reference, or a LEF")
    parser.add_argument("--write-reference", metavar="SUMMARY", help="write the summary of --lef and compare nothing")
    parser.add_argument("--source", help="for --write-reference: which release, commit and make target wrote the LEF")
    parser.add_argument("--obs", choices=("shapes", "extent"), default="shapes",
                        help="fail on any OBS shape that differs, or only on OBS layers and extents")
    parser.add_argument("--limit", type=int, default=4, help="shapes listed a difference")
    args = parser.parse_args()
    if bool(args.reference) == bool(args.write_reference):
        parser.error("give exactly one of --reference and --write-reference")
    if args.write_reference and not args.source:
        parser.error("--write-reference needs --source")

    inputs = [args.lef] + ([args.reference] if args.reference else [])
    abstracts = []
    for path in inputs:
        try:
            macros = read_abstract(path)
        except FileNotFoundError:
            print("check_abstract: FAIL: %s: no such file" % path)
            return 1
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            print("check_abstract: FAIL: %s" % error)
            return 1
        if args.macro not in macros:
            print("check_abstract: FAIL: %s: no MACRO %s (found: %s)" % (path, args.macro, " ".join(sorted(macros)) or "none"))
            return 1
        abstracts.append(macros[args.macro])

    if args.write_reference:
        with open(args.lef, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
        header = [
            "%s of MACRO %s, generated by scripts/check_abstract.py; do not edit" % (SUMMARY_TITLE, args.macro),
            "# Source: %s" % args.source,
            "# LEF: %s, SHA-256 %s" % (args.lef, digest),
            "# Command: %s" % command,
        ]
        with open(args.write_reference, "w") as handle:
            handle.write("\n".join(header + summary_lines(abstracts[0])) + "\n")

        # Read back
        try:
            written = read_summary(args.write_reference)[args.macro]
        except (OSError, KeyError, Unparsed) as error:
            print("check_abstract: FAIL: %s does not read back: %s" % (args.write_reference, error))
            return 1
        differences, _ = compare(written, abstracts[0], True, args.limit)
        if differences:
            print("check_abstract: FAIL: %s reads back with %d differences, the first: %s" % (
                args.write_reference, len(differences), differences[0]))
            return 1
        print("check_abstract: wrote %s: %s" % (args.write_reference, summary_lines(written)[-1]))
        return 0

    macro, reference = abstracts
    differences, notes = compare(macro, reference, args.obs == "shapes", args.limit)
    for note in notes:
        print("note: %s" % note)
    for difference in differences:
        print("FAIL: %s" % difference)
    if differences:
        print("check_abstract: FAIL: %s in %s: %d difference%s from %s" % (
            args.macro, args.lef, len(differences), "" if len(differences) == 1 else "s", args.reference))
        return 1
    obstruction_count = sum(len(shapes) for shapes in macro.obstructions.values())
    print("check_abstract: PASS: %s in %s equals %s: SIZE %s, CLASS %s, %d pins with %d ports, OBS on %d layers (%s)" % (
        args.macro, args.lef, args.reference, macro.properties.get("SIZE"), macro.properties.get("CLASS"),
        len(macro.pins), sum(len(pin.ports) for pin in macro.pins.values()), len(macro.obstructions),
        "%d shapes" % obstruction_count if args.obs == "shapes" else "layers and extents"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
