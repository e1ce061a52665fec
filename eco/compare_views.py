#!/usr/bin/env python3
"""Compares release 1.1's abstract, pin order and PHY black box with
release 1.0's. Comment lines are left out; any other difference is listed
and fails the comparison."""

import argparse
import difflib
import os
import sys

VIEWS = ["jse.lef", "jse_pins.csv", "jse_rx_phy.lef", "jse_rx_phy.v"]


def content(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if not line.lstrip().startswith(("#", "//"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lines", type=int, default=20, help="differing lines shown a view")
    args = parser.parse_args()

    differing = 0
    for view in VIEWS:
        paths = [os.path.join(folder, view) for folder in (args.before, args.after)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"compare_views: FAIL: {', '.join(missing)} missing")
            return 1
        before, after = (content(path) for path in paths)
        if before == after:
            print(f"{view}: unchanged ({len(after)} lines)")
            continue
        differing += 1
        changes = [line for line in difflib.unified_diff(before, after, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        print(f"{view}: {len(changes)} lines differ")
        for line in changes[:args.lines]:
            print(f"    {line}")
    if differing:
        print(f"compare_views: FAIL: {differing} of {len(VIEWS)} views differ from release 1.0")
        return 1
    print(f"compare_views: PASS: {len(VIEWS)} views unchanged from release 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
