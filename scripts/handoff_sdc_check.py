#!/usr/bin/env python3
"""Time a hand-off SDC in a fresh session and compare it with sign-off's run."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
HEADER = re.compile(r"^(|\S+ group .+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
WORST = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The sign-off run must have judged this layout under these constraints.
def signoff_figures(signoff, layout, constraints):
    report = signoff / "report.json"
    if not report.is_file():
        raise CheckError(f"{report}: no such file; run sign-off's slack check into that folder first")
    data = json.loads(report.read_text())
    inputs = data.get("inputs", {})
    if sha256(layout) not in inputs.values():
        raise CheckError(f"{report} is of another layout: no input has the checksum of {layout}")
    if sha256(constraints) not in inputs.values():
        raise CheckError(f"{report} was run with other constraints than {constraints}")
    return data.get("figures", {})


def signoff_ends(tsv):
    if not tsv.is_file():
        raise CheckError(f"{tsv}: no such file")
    ends = {"max": {}, "min": {}}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in ends:
            raise CheckError(f"{tsv}: unparsed line: {line}")
        side, slack, pin = fields[1], float(fields[4]), fields[5]
        ends[side][pin] = min(slack, ends[side].get(pin, slack))
    if not ends["max"] or not ends["min"]:
        raise CheckError(f"{tsv}: no endpoint slacks")
    return ends


def session_ends(report):
    if not report.is_file():
        raise CheckError(f"{report}: no such file")
    ends = {}
    for line in report.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            pin, slack = match.group(1), float(match.group(4))
            ends[pin] = min(slack, ends.get(pin, slack))
        elif not HEADER.match(line):
            raise CheckError(f"{report}: unparsed line: {line}")
    if not ends:
        raise CheckError(f"{report}: no endpoints")
    return ends


def run_session(args, work):
    environment = dict(os.environ, HANDOFF_DIR=str(args.views), HANDOFF_DESIGN=args.design, HANDOFF_CORNER=args.corner,
                       HANDOFF_SDC=str(args.sdc), HANDOFF_REPORTS=str(work), HANDOFF_LIBS=" ".join(args.lib))
    log = work / "session.log"
    with open(log, "w") as handle:
        status = subprocess.run([args.timer, "-no_init", "-exit", "scripts/handoff_timing.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "handoff_timing: done" not in text:
        raise CheckError(f"the timer session stopped (exit {status}), see {log}")
    reading = text.split("handoff_timing: read_sdc begins", 1)[1].split("handoff_timing: read_sdc ends", 1)[0]
    messages = [line for line in reading.splitlines() if line.startswith(("Warning", "Error"))]
    if messages:
        raise CheckError(f"{args.sdc} does not load cleanly: {messages[0]}")
    worst = dict((match.group(1), float(match.group(2)))
                 for match in map(WORST.match, text.splitlines()) if match)
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{log}: no worst slack")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--design", default="jse", help="top module, which names the netlist and parasitics")
    parser.add_argument("--views", required=True, type=Path, help="folder with DESIGN.v and DESIGN_CORNER.spef")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--mode", required=True, help="sign-off's mode that the SDC stands for")
    parser.add_argument("--name", help="the SDC's name in the report, the mode if not given")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file of the corner, repeated")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run")
    parser.add_argument("--layout", required=True, type=Path, help="the DEF that sign-off judged")
    parser.add_argument("--constraints", type=Path, help="the SDC that sign-off read, constraints/DESIGN.sdc if not given")
    parser.add_argument("--tolerance-ps", type=float, default=5.0, help="on worst slack")
    # Sign-off times each corner in a session of its own and takes the port
    # budgets' reference register nearest that corner's mean arrival. One
    # hand-off SDC serves every corner, so its reference is the register
    # nearest the mean at all three at once, and the port endpoints move by
    # that register's distance from each corner's mean (5.3 ps at ff on
    # channel 0's port paths in run r08).
    parser.add_argument("--endpoint-tolerance-ps", type=float, default=10.0, help="on every endpoint")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    label = f"{args.name or args.mode} {args.corner}"
    if args.constraints is None:
        args.constraints = Path(f"constraints/{args.design}.sdc")
    try:
        netlist = args.views / f"{args.design}.v"
        parasitics = args.views / f"{args.design}_{args.corner}.spef"
        for path in [args.sdc, netlist, parasitics, args.layout]:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")
        if re.search(r"^\s*source\b", args.sdc.read_text(), re.M):
            raise CheckError(f"{args.sdc} sources another file")
        figures = signoff_figures(args.signoff, args.layout, args.constraints)
        reference = signoff_ends(args.signoff / "timing" / args.mode / args.corner / "sta.tsv")
        args.work.mkdir(parents=True, exist_ok=True)
        worst = run_session(args, args.work)
        lines = []
        faults = []
        for side, check in SIDES.items():
            key = f"{check}_slack_{args.mode}_{args.corner}_ns"
            if key not in figures:
                raise CheckError(f"sign-off's report has no figure {key}")
            difference = (worst[side] - figures[key]) * 1000.0
            lines.append(f"{label} {check:5s} worst slack {worst[side]:+.4f} ns, sign-off {figures[key]:+.4f} ns, "
                         f"difference {difference:+.1f} ps")
            if abs(difference) > args.tolerance_ps:
                faults.append(f"worst {check} slack differs by {difference:+.1f} ps")

            ends = session_ends(args.work / f"ends_{side}.rpt")
            theirs = reference[side]
            missing = sorted(set(theirs) - set(ends))
            extra = sorted(set(ends) - set(theirs))
            if missing:
                faults.append(f"{len(missing)} {check} endpoints of sign-off are untimed, e.g. {missing[0]}")
            if extra:
                faults.append(f"{len(extra)} {check} endpoints are timed that sign-off does not time, e.g. {extra[0]}")
            common = set(ends) & set(theirs)
            apart = max(common, key=lambda pin: abs(ends[pin] - theirs[pin]))
            spread = (ends[apart] - theirs[apart]) * 1000.0
            lines.append(f"{label} {check:5s} {len(common)} endpoints, largest difference {spread:+.1f} ps at {apart}")
            if abs(spread) > args.endpoint_tolerance_ps:
                over = sum(1 for pin in common if abs(ends[pin] - theirs[pin]) * 1000.0 > args.endpoint_tolerance_ps)
                faults.append(f"{over} {check} endpoints differ by more than {args.endpoint_tolerance_ps:g} ps")
    except CheckError as error:
        print(f"handoff_sdc_check: FAIL: {label}: {error}")
        return 1

    print("\n".join(lines))
    if faults:
        for fault in faults:
            print(f"handoff_sdc_check: FAIL: {label}: {fault}")
        return 1
    print(f"handoff_sdc_check: PASS: {label}, worst slack within {args.tolerance_ps:g} ps of sign-off, "
          f"every endpoint within {args.endpoint_tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
