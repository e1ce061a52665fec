#!/usr/bin/env python3
"""Fail where the slew at a clock tree pin of the final layout is over its limit.

Every sign-off corner and mode runs in a timing session of its own. The limit
is the SDC's clock-path limit (set_max_transition -clock_path) at every corner;
where the SDC sets none, it is the sign-off rule of 150 ps at the typical
corner alone.
"""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
TYPICAL = "tt_025C_1v80"
SIGNOFF_RULE_NS = 0.150

BEGIN = re.compile(r"^clock_slew_begin (\S+) (\S+)$")
LIMIT = re.compile(r"^clock_slew_limit (none|[0-9.eE+-]+)$")
PIN = re.compile(r"^clock_slew_pin (\S+) ([0-9.eE+-]+) (\S*)$")
END = re.compile(r"^clock_slew_end (\S+) (\S+) (\d+)$")


def run_sessions(timer, jobs):
    """The report of every corner and mode, in that order; a session that
    stops leaves its section out, which fails the check."""
    pending = [(corner, mode) for corner in CORNERS for mode in MODES]
    running = []
    outputs = {}
    while pending or running:
        while pending and len(running) < jobs:
            corner, mode = pending.pop(0)
            environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode)
            process = subprocess.Popen([timer, "-no_init", "-exit", "scripts/clock_slew_report.tcl"],
                                       env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            running.append((corner, mode, process))
        corner, mode, process = running.pop(0)
        output, _ = process.communicate()
        if process.returncode != 0:
            sys.stdout.write(output[-3000:])
            print("check_clock_slew: the session for %s %s stopped with %d" % (corner, mode, process.returncode))
            output = ""
        outputs[(corner, mode)] = output
    return "".join(outputs[(corner, mode)] for corner in CORNERS for mode in MODES)


def parse(text):
    """Sections by (corner, mode): {'limit': float or None, 'pins': [(pin, slew, cell)]}."""
    sections = {}
    current = None
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("clock_slew_"):
            continue
        match = BEGIN.match(line)
        if match:
            current = {"limit": "missing", "pins": [], "closed": False}
            sections[(match.group(1), match.group(2))] = current
            continue
        if current is None:
            raise ValueError("line outside a section: %s" % line)
        match = LIMIT.match(line)
        if match:
            current["limit"] = None if match.group(1) == "none" else float(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            current["pins"].append((match.group(1), float(match.group(2)), match.group(3)))
            continue
        match = END.match(line)
        if match:
            if int(match.group(3)) != len(current["pins"]):
                raise ValueError("section %s %s ends with %s pins, %d listed"
                                 % (match.group(1), match.group(2), match.group(3), len(current["pins"])))
            current["closed"] = True
            current = None
            continue
        raise ValueError("unparsed line: %s" % line)
    return sections


def trimmed(text, keep):
    """The report with only the slowest pins of each section."""
    lines = ["# Written by check_clock_slew.py --keep %d: the %d slowest pins of each section" % (keep, keep)]
    pins = []
    for line in text.splitlines():
        if PIN.match(line.strip()):
            pins.append(line.strip())
            continue
        match = END.match(line.strip())
        if match:
            pins.sort(key=lambda entry: -float(entry.split()[2]))
            lines.extend(pins[:keep])
            lines.append("clock_slew_end %s %s %d" % (match.group(1), match.group(2), len(pins[:keep])))
            pins = []
            continue
        if line.startswith("clock_slew_"):
            lines.append(line.strip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, help="limit in ns at every corner, in place of the SDC's")
    parser.add_argument("--report", help="read this saved report instead of running the timer")
    parser.add_argument("--save", help="write the report that the timer printed to this file")
    parser.add_argument("--keep", type=int, help="with --save, keep only this many of the slowest pins of each section")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions at once")
    parser.add_argument("--worst", type=int, default=5, help="pins listed for each corner and mode")
    args = parser.parse_args()

    if args.report:
        with open(args.report) as handle:
            text = handle.read()
    else:
        text = run_sessions(args.timer, args.jobs)
    if args.save:
        with open(args.save, "w") as handle:
            handle.write(trimmed(text, args.keep) if args.keep else text)

    try:
        sections = parse(text)
    except ValueError as error:
        print("check_clock_slew: FAIL, %s" % error)
        return 1

    failed = False
    print("%-13s %-6s %7s %10s %10s  %s" % ("corner", "mode", "pins", "worst ps", "limit ps", "worst pin"))
    for corner in CORNERS:
        for mode in MODES:
            section = sections.get((corner, mode))
            if section is None or not section["closed"] or section["limit"] == "missing" or not section["pins"]:
                print("check_clock_slew: FAIL, no complete section for %s %s" % (corner, mode))
                failed = True
                continue
            if args.limit is not None:
                limit = args.limit
            elif section["limit"] is not None:
                limit = section["limit"]
            elif corner == TYPICAL:
                limit = SIGNOFF_RULE_NS
            else:
                limit = None
            pins = sorted(section["pins"], key=lambda entry: -entry[1])
            worst = pins[0]
            print("%-13s %-6s %7d %10.1f %10s  %s (%s)" % (
                corner, mode, len(pins), worst[1] * 1000,
                "-" if limit is None else "%.1f" % (limit * 1000), worst[0], worst[2]))
            if limit is None:
                continue
            over = [entry for entry in pins if entry[1] > limit]
            for pin, slew, cell in over[:args.worst]:
                print("    over: %-70s %7.1f ps  %s" % (pin, slew * 1000, cell))
            if over:
                print("check_clock_slew: %d pins over %.1f ps at %s %s" % (len(over), limit * 1000, corner, mode))
                failed = True

    if args.limit is None and all(section.get("limit") is None for section in sections.values()):
        print("check_clock_slew: the SDC sets no clock-path slew limit, so the sign-off rule of "
              "%.0f ps at %s was checked" % (SIGNOFF_RULE_NS * 1000, TYPICAL))
    print("check_clock_slew: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
