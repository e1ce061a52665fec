#!/usr/bin/env python3
"""Clock tree slew of the final layout against the SDC's clock-path limit, in every corner and mode."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]

NUMBER = r"[0-9]+(?:\.[0-9]+)?(?:[eE][+-]?[0-9]+)?"
BEGIN = re.compile(r"^clock_slew_begin (\S+) (\S+)$")
LIMIT = re.compile(r"^clock_slew_limit (\S+) (none|%s)$" % NUMBER)
PIN = re.compile(r"^clock_slew_pin (\S+) (%s) (\S+) (\S+) (sink|tree)$" % NUMBER)
UNCLOCKED = re.compile(r"^clock_slew_unclocked (\S+) (\S+)$")
UNANNOTATED = re.compile(r"^clock_slew_unannotated (\S+) (\S+)$")
SINKS = re.compile(r"^clock_slew_sinks (\S+) (\S+) (\d+)$")
END = re.compile(r"^clock_slew_end (\S+) (\S+) (\d+)$")


class ReportError(Exception):
    pass


def run_sessions(timer, corners, modes, jobs, timeout):
    """The report text of each corner, from one session that reads the
    layout once and the SDC of each mode. A session that stops, crashes or
    runs out of time leaves its corner out, which fails the check."""
    pending = list(corners)
    running = []
    outputs = {}
    while pending or running:
        while pending and len(running) < jobs:
            corner = pending.pop(0)
            environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODES=" ".join(modes))
            process = subprocess.Popen([timer, "-no_init", "-exit", "scripts/clock_slew_report.tcl"],
                                       env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            running.append((corner, process))
        corner, process = running.pop(0)
        try:
            output, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
            print("check_clock_slew: the session for %s ran past %d s and was stopped" % (corner, timeout))
            outputs[corner] = ""
            continue
        if process.returncode != 0:
            sys.stdout.write(output[-3000:])
            print("check_clock_slew: the session for %s stopped with %d" % (corner, process.returncode))
            output = ""
        outputs[corner] = output
    return "".join(outputs[corner] for corner in corners)


def parse(text):
    """Sections by (corner, mode), each with its clocks' limits, pins,
    unclocked sinks, unannotated drivers and sink count; raises ReportError
    on any line that is out of place or does not parse."""
    sections = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line.startswith("clock_slew_"):
            continue
        match = BEGIN.match(line)
        if match:
            if current is not None:
                raise ReportError("line %d: section %s %s opens inside another" % (number, *match.groups()))
            key = match.groups()
            if key in sections:
                raise ReportError("line %d: second section for %s %s" % (number, *key))
            current = {"limits": {}, "pins": [], "unclocked": [], "unannotated": [], "sinks": None, "closed": False}
            sections[key] = current
            continue
        if current is None:
            raise ReportError("line %d outside a section: %s" % (number, line))
        match = LIMIT.match(line)
        if match:
            clock, value = match.groups()
            current["limits"][clock] = None if value == "none" else float(value)
            continue
        match = PIN.match(line)
        if match:
            pin, slew, cell, clocks, kind = match.groups()
            current["pins"].append((pin, float(slew), cell, clocks.split(","), kind))
            continue
        match = UNCLOCKED.match(line)
        if match:
            current["unclocked"].append(match.groups())
            continue
        match = UNANNOTATED.match(line)
        if match:
            current["unannotated"].append(match.groups())
            continue
        match = SINKS.match(line)
        if match and match.group(1, 2) == key:
            current["sinks"] = int(match.group(3))
            continue
        match = END.match(line)
        if match and match.group(1, 2) == key:
            if int(match.group(3)) != len(current["pins"]):
                raise ReportError("line %d: section %s %s ends with %s pins, %d listed"
                                  % (number, key[0], key[1], match.group(3), len(current["pins"])))
            current["closed"] = True
            current = None
            continue
        raise ReportError("line %d does not parse: %s" % (number, line))
    if current is not None:
        raise ReportError("the report ends inside a section")
    return sections


def section_faults(corner, mode, section):
    """What makes a section unusable: no end, no limit, too few pins, a
    clock net without parasitics."""
    if section is None:
        return ["no section for %s %s" % (corner, mode)]
    if not section["closed"]:
        return ["the section for %s %s is not complete" % (corner, mode)]
    faults = []
    if not section["limits"]:
        faults.append("%s %s has no clocks" % (corner, mode))
    for clock, limit in sorted(section["limits"].items()):
        if limit is None:
            faults.append("the SDC of %s sets no clock-path slew limit on %s" % (mode, clock))
    for pin, cell in section["unclocked"]:
        faults.append("%s %s: clock pin %s (%s) is reached by no clock" % (corner, mode, pin, cell))
    for pin, cell in section["unannotated"]:
        faults.append("%s %s: the parasitics leave out the clock net that %s (%s) drives" % (corner, mode, pin, cell))
    listed = sum(1 for entry in section["pins"] if entry[4] == "sink")
    sinks = section["sinks"]
    if sinks is None:
        faults.append("%s %s gives no sink count" % (corner, mode))
    elif sinks == 0:
        faults.append("%s %s counts no clock pins in the netlist" % (corner, mode))
    elif listed + len(section["unclocked"]) != sinks:
        faults.append("%s %s lists %d of %d clock pins in the netlist"
                      % (corner, mode, listed + len(section["unclocked"]), sinks))
    for pin, _, _, clocks, _ in section["pins"]:
        unknown = [clock for clock in clocks if clock not in section["limits"]]
        if unknown:
            faults.append("%s %s: %s is on clock %s, which has no limit line" % (corner, mode, pin, unknown[0]))
            break
    return faults


def trimmed(text, keep):
    """The report with only the slowest pins of each section. The pin,
    sink and end counts are those of the pins kept."""
    lines = ["# Written by check_clock_slew.py --keep %d: the %d slowest pins of each section" % (keep, keep)]
    sections = parse(text)
    for (corner, mode), section in sections.items():
        lines.append("clock_slew_begin %s %s" % (corner, mode))
        for clock, limit in section["limits"].items():
            lines.append("clock_slew_limit %s %s" % (clock, "none" if limit is None else "%.3f" % limit))
        pins = sorted(section["pins"], key=lambda entry: -entry[1])[:keep]
        for pin, slew, cell, clocks, kind in pins:
            lines.append("clock_slew_pin %s %.4f %s %s %s" % (pin, slew, cell, ",".join(clocks), kind))
        for pin, cell in section["unclocked"]:
            lines.append("clock_slew_unclocked %s %s" % (pin, cell))
        for pin, cell in section["unannotated"]:
            lines.append("clock_slew_unannotated %s %s" % (pin, cell))
        sinks = sum(1 for entry in pins if entry[4] == "sink") + len(section["unclocked"])
        lines.append("clock_slew_sinks %s %s %d" % (corner, mode, sinks))
        lines.append("clock_slew_end %s %s %d" % (corner, mode, len(pins)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", help="read this saved report instead of running the timer")
    parser.add_argument("--save", help="write the report that the timer printed to this file")
    parser.add_argument("--keep", type=int, help="with --save, keep only this many of the slowest pins of each section")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--worst", type=int, default=10, help="pins over the limit listed for each corner and mode (0 for all)")
    args = parser.parse_args()

    if args.report:
        with open(args.report) as handle:
            text = handle.read()
    else:
        text = run_sessions(args.timer, CORNERS, MODES, args.jobs, args.timeout)

    if args.save and not args.keep:
        with open(args.save, "w") as handle:
            handle.write(text)
    try:
        sections = parse(text)
        if args.save and args.keep:
            with open(args.save, "w") as handle:
                handle.write(trimmed(text, args.keep))
    except ReportError as error:
        print("check_clock_slew: FAIL, %s" % error)
        return 1

    failed = False
    for corner, mode in sorted(set(sections) - {(corner, mode) for corner in CORNERS for mode in MODES}):
        print("check_clock_slew: FAIL, section for %s %s, which is no sign-off corner and mode" % (corner, mode))
        failed = True

    print("%-13s %-6s %7s %10s %10s  %s" % ("corner", "mode", "pins", "worst ps", "limit ps", "worst pin"))
    for corner in CORNERS:
        for mode in MODES:
            section = sections.get((corner, mode))
            faults = section_faults(corner, mode, section)
            if faults:
                for fault in faults:
                    print("check_clock_slew: FAIL, %s" % fault)
                failed = True
                continue
            over = []
            for pin, slew, cell, clocks, _ in section["pins"]:
                limit = min(section["limits"][clock] for clock in clocks)
                if slew > limit:
                    over.append((slew, pin, cell, limit))
            worst = max(section["pins"], key=lambda entry: entry[1])
            limits = sorted(set(section["limits"].values()))
            print("%-13s %-6s %7d %10.1f %10s  %s (%s)" % (
                corner, mode, len(section["pins"]), worst[1] * 1000,
                "/".join("%.1f" % (limit * 1000) for limit in limits), worst[0], worst[2]))
            over.sort(reverse=True)
            for slew, pin, cell, limit in over[:args.worst or len(over)]:
                print("    over: %s at %s %s, %.1f ps against %.1f ps (%s)" % (pin, corner, mode, slew * 1000, limit * 1000, cell))
            if over:
                print("check_clock_slew: %d pins over the limit at %s %s" % (len(over), corner, mode))
                failed = True

    print("check_clock_slew: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
