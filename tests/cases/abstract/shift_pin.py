#!/usr/bin/env python3
"""Copy a LEF abstract with every shape of one pin shifted by a fixed offset."""

import argparse
import re
import sys
from decimal import Decimal

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="microns")
    parser.add_argument("--dy", type=Decimal, default=Decimal(0), help="microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    inside = False
    shifted = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
        elif inside and words == ["END", args.pin]:
            inside = False
        elif inside:
            match = RECT.match(line)
            if match:
                x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
                lines[index] = "%s%s %s %s %s%s" % (match.group(1), x0 + args.dx, y0 + args.dy, x1 + args.dx, y1 + args.dy,
                                                    match.group(6))
                shifted += 1
    if shifted == 0:
        print("shift_pin: FAIL: no shape of pin %s in %s" % (args.pin, args.lef))
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("shift_pin: %d shapes of %s moved by %s, %s um into %s" % (shifted, args.pin, args.dx, args.dy, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
