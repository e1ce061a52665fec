#!/usr/bin/env python3
"""Write the eqcheck jobs for one netlist of a top against its RTL reference.

eqcheck refuses a path through a symbolic link and inputs in its own folder,
so the jobs live in the real folder and their inputs one folder below (in/).
The scan outputs are taken off the netlist copy here, and off the reference
by gatesyn ref --remove-port.

Copies of clock gates (SOURCE_part_N, from the clock tree stage) have no
partner in the RTL, so in/joined.v ties each copy's output net to its
source's. copies.yaml proves the netlist against in/joined.v register by
register, and job.yaml proves in/joined.v against the RTL.
"""

import argparse
import os
import re
import sys

CLOCKS = ["clk", "rx0_clk", "rx1_clk"]
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
REMOVED_PORTS = ["scan_out"]
COPY_NAME = re.compile(r"^(?P<source>.+)_part_\d+$")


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


def clock_gate_cells(paths):
    """Integrated clock gate cells of the libraries, with their output pin."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and match.group(1) == "cell":
                    cell, pin = match.group(2), None
                elif match:
                    pin = match.group(2)
                elif cell and pin and re.match(r'\s*clock_gate_out_pin\s*:\s*"?true', line):
                    cells[cell] = pin
    return cells


def joined_gate_copies(text, gates):
    """The netlist with each clock gate copy replaced by an assign from its source's output net."""
    if not gates:
        return text, 0
    instance = re.compile(r"^[ \t]*(%s)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*$"
                          % "|".join(re.escape(cell) for cell in sorted(gates)), re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    pieces = []
    joined = 0
    position = 0
    for module in re.finditer(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        found = {}
        for match in instance.finditer(text, module.start(), module.end()):
            found[match.group(2)] = (match, dict(connection.findall(match.group(3))))
        for name, (match, pins) in sorted(found.items(), key=lambda item: item[1][0].start()):
            copy = COPY_NAME.match(name)
            if copy is None or copy.group("source") not in found:
                continue
            source_match, source_pins = found[copy.group("source")]
            output = pins.get(gates[match.group(1)], "")
            source_output = source_pins.get(gates[source_match.group(1)], "")
            if not source_output:
                raise ValueError("clock gate %s has no output net" % copy.group("source"))
            pieces.append(text[position:match.start()])
            if output:
                pieces.append("  assign %s = %s ;" % (output, source_output))
            position = match.end()
            joined += 1
    pieces.append(text[position:])
    return "".join(pieces), joined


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
        joined_text, copies = joined_gate_copies(text, clock_gate_cells(args.lib))
    except (OSError, ValueError) as error:
        sys.exit("equiv_job: %s: %s" % (args.netlist, error))
    with open(os.path.join(input_dir, "net.v"), "w") as handle:
        handle.write("// Written by tools/equiv_job.py from %s without %s\n" % (args.netlist, ", ".join(REMOVED_PORTS)))
        handle.write(text)
    with open(os.path.join(input_dir, "joined.v"), "w") as handle:
        handle.write("// Written by tools/equiv_job.py from %s without %s, %d clock gate copies joined to their sources\n"
                     % (args.netlist, ", ".join(REMOVED_PORTS), copies))
        handle.write(joined_text)
    print("equiv_job: %d clock gate copies joined to their sources" % copies)

    libraries = [os.path.realpath(lib) for lib in args.lib]
    common = [
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(libraries),
        "clock: %s" % quoted(clocks),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
    ]

    # Netlist against the RTL
    lines = [
        "# Written by tools/equiv_job.py for %s" % os.path.realpath(args.netlist),
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/joined.v', 'in/ref.v.boxes']",
    ] + common + [
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in CONSTANTS.items()),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.hints:
        lines.append("hints: ['%s']" % os.path.realpath(args.hints))
    with open(os.path.join(job_dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Netlist against its joined copy
    # Both netlists hold the same cells, so this job pairs every register by
    # name, keeps the control rule and lets scan run.
    lines = [
        "# Written by tools/equiv_job.py for %s" % os.path.realpath(args.netlist),
        "input_paths:",
        "  - ['in/joined.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
    ] + common + [
        "registers: paired",
        "cloned_gates: allow",
        "report_json: 'copies.json'",
        "log_file: 'copies.log'",
    ]
    with open(os.path.join(job_dir, "copies.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
