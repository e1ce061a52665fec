#!/usr/bin/env python3
"""Copy the hand-off views with one pin of the PHY black box moved along its edge or taken out."""

import argparse
import os
import re
import shutil
import sys


def move(match, distance):
    """Shifts a pin's rectangle along the edge that it stands on, which is its narrow side."""
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    if x1 - x0 < y1 - y0:
        x0, x1 = x0 + distance, x1 + distance
    else:
        y0, y1 = y0 + distance, y1 + distance
    return "%sRECT %g %g %g %g ;" % (match.group(1), x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with the hand-off views")
    parser.add_argument("--design", default="jse", help="the block's cell, which names the views")
    parser.add_argument("--out", required=True, help="folder to write the copy to")
    parser.add_argument("--pin", required=True, help="PHY pin to change")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--move", type=float, metavar="UM", help="distance to move the pin along its edge")
    action.add_argument("--drop", action="store_true", help="take the pin out")
    args = parser.parse_args()

    phy_lef = "%s_rx_phy.lef" % args.design
    try:
        os.makedirs(args.out, exist_ok=True)
        for name in ["%s.lef" % args.design, "%s_pins.csv" % args.design, "%s_rx_phy.v" % args.design]:
            shutil.copy(os.path.join(args.views, name), args.out)
        with open(os.path.join(args.views, phy_lef)) as handle:
            text = handle.read()
    except OSError as error:
        print("phy_fault: FAIL: %s" % error)
        return 1

    block = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)), re.M | re.S)
    found = block.search(text)
    if found is None:
        print("phy_fault: FAIL: %s has no pin %s" % (phy_lef, args.pin))
        return 1
    if args.drop:
        changed = ""
    else:
        rectangle = re.compile(r"(\s)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
        changed, count = rectangle.subn(lambda match: move(match, args.move), found.group(0))
        if count != 1:
            print("phy_fault: FAIL: pin %s has %d rectangles, not one" % (args.pin, count))
            return 1
    with open(os.path.join(args.out, phy_lef), "w") as handle:
        handle.write(text[:found.start()] + changed + text[found.end():])
    print("phy_fault: %s %s in %s" % (args.pin, "taken out" if args.drop else "moved by %g um" % args.move, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
