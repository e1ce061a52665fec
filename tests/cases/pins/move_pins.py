#!/usr/bin/env python3
"""Copy a DEF with some pins moved to the places a list gives."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="lines of: pin layer x1 y1 x2 y2 x y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moves = {}
    with open(args.pins) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 8:
                print("move_pins: FAIL: cannot read %r" % line)
                return 1
            moves[fields[0]] = fields[1:]

    with open(args.def_file) as handle:
        text = handle.read()
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if pins is None:
        print("move_pins: FAIL: %s has no PINS section" % args.def_file)
        return 1
    body = pins.group(1)
    for name, (layer, x1, y1, x2, y2, x, y) in moves.items():
        entry = re.compile(r"(^    - %s \+ NET .*?\+ LAYER )\S+ \( \S+ \S+ \) \( \S+ \S+ \)(\s+\+ (?:FIXED|PLACED) )\( \S+ \S+ \)"
                           % re.escape(name), re.M | re.S)
        body, count = entry.subn(lambda match: "%s%s ( %s %s ) ( %s %s )%s( %s %s )" % (
            match.group(1), layer, x1, y1, x2, y2, match.group(2), x, y), body, count=1)
        if count != 1:
            print("move_pins: FAIL: no pin %s in %s" % (name, args.def_file))
            return 1
    with open(args.out, "w") as handle:
        handle.write(text[:pins.start(1)] + body + text[pins.end(1):])
    print("move_pins: %d pins moved into %s" % (len(moves), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
