#!/usr/bin/env python3
"""Write the eqcheck job for one netlist of a top against its RTL reference.

eqcheck refuses a path through a symbolic link and inputs in its own folder,
so the job lives in the real folder and its inputs one folder below (in/).
The scan outputs are taken off the netlist copy here, and off the reference
by gatesyn ref --remove-port.
"""

import argparse
import os
import re
import sys

CLOCKS = ["clk", "rx0_clk", "rx1_clk"]
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
REMOVED_PORTS = ["scan_out"]


def module_header(text, top):
    header = re.search(r"\bmodule\s+%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if header is None:
        raise ValueError("no module %s" % top)
    return header, [name.strip() for name in header.group(2).split(",")]


def without_ports(text, top, ports):
    """The netlist with the given outputs of the top module turned into wires."""
    header, names = module_header(text, top)
    end = text.find("endmodule", header.end())
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("module %s has no port %s" % (top, ", ".join(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(2) or "", port), body)
        if count != 1:
            raise ValueError("no single output declaration of %s" % port)
    return text[:header.start(2)] + kept + text[header.end(2):header.end()] + body + text[end:]


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True, help="job folder, a real path")
    parser.add_argument("--top", default="jse")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, as read by synthesis")
    parser.add_argument("--wall", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hints", help="folder of synthesis stages, if any")
    parser.add_argument("--clock", action="append", help="clock port, once a clock (default: %s)" % " ".join(CLOCKS))
    args = parser.parse_args()
    clocks = args.clock or CLOCKS

    job_dir = os.path.abspath(args.dir)
    if os.path.realpath(job_dir) != job_dir:
        sys.exit("equiv_job: %s runs through a symbolic link" % job_dir)
    input_dir = os.path.join(job_dir, "in")
    os.makedirs(input_dir, exist_ok=True)

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        names = module_header(text, args.top)[1]
        missing = [clock for clock in clocks if clock not in names]
        if missing:
            raise ValueError("module %s has no clock port %s" % (args.top, ", ".join(missing)))
        unlisted = [name for name in names if name.endswith("clk") and name not in clocks]
        if unlisted:
            raise ValueError("clock port %s is not in the job's clock list" % ", ".join(unlisted))
        text = without_ports(text, args.top, REMOVED_PORTS)
    except (OSError, ValueError) as error:
        sys.exit("equiv_job: %s: %s" % (args.netlist, error))
    with open(os.path.join(input_dir, "net.v"), "w") as handle:
        handle.write("// Written by tools/equiv_job.py from %s without %s\n" % (args.netlist, ", ".join(REMOVED_PORTS)))
        handle.write(text)

    libraries = [os.path.realpath(lib) for lib in args.lib]
    lines = [
        "# Written by tools/equiv_job.py for %s" % os.path.realpath(args.netlist),
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in CONSTANTS.items()),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
    ]
    if args.hints:
        lines.append("hints: ['%s']" % os.path.realpath(args.hints))
    with open(os.path.join(job_dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
