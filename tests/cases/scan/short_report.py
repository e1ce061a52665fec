#!/usr/bin/env python3
"""Copy a stitch report with one chain one flop shorter than stitched."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    pattern = re.compile(r"(\bchain\s+%d\s+\w+\s+)(\d+)(\s+flops\b)" % args.chain)
    with open(args.report) as handle:
        text, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) - 1, match.group(3)),
                                   handle.read())
    if count != 1:
        sys.exit("short_report: chain %d found %d times" % (args.chain, count))
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
