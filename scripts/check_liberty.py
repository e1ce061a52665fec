#!/usr/bin/env python3
"""Compare a corner's timing model with the routed block's own port timing."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The receive and host inputs against their clocks, and the host outputs
INPUTS = ("rx0_valid rx0_hd rx0_video0[*] rx0_video1[*] rx0_phase0[*] rx0_phase1[*] "
          "rx1_valid rx1_hd rx1_video0[*] rx1_video1[*] rx1_phase0[*] rx1_phase1[*] "
          "host_in_valid host_in_data[*] host_out_ready")
OUTPUTS = "host_in_ready host_out_valid host_out_data[*]"

# Slack columns and the arc that each one measures. An arc grows by as much
# as the slack shrinks, except the early clock-to-output, which grows with
# it. The last entry tells which way a difference is pessimistic.
COLUMNS = (("input", 0, "setup rise", -1, 1), ("input", 1, "setup fall", -1, 1),
           ("input", 2, "hold rise", -1, 1), ("input", 3, "hold fall", -1, 1),
           ("output", 0, "clock-to-output late rise", -1, 1), ("output", 1, "clock-to-output late fall", -1, 1),
           ("output", 2, "clock-to-output early rise", 1, -1), ("output", 3, "clock-to-output early fall", 1, -1))


class CheckError(Exception):
    pass


def port_declarations(netlist):
    text = netlist.read_text()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise CheckError(f"{netlist}: no module header")
    body = text[module.end():]
    first_wire = re.search(r"^\s*wire\b", body, re.M)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;",
                              body[:first_wire.start() if first_wire else len(body)], re.M)
    names = [name.strip() for name in module.group(2).split(",")]
    if sorted(names) != sorted(declaration[2] for declaration in declarations):
        raise CheckError(f"{netlist}: the port list and its declarations differ")
    return module.group(1), declarations


def write_wrapper(netlist, cell, path):
    module, declarations = port_declarations(netlist)
    if module != cell:
        raise CheckError(f"{netlist}: top module is {module}, not {cell}")
    names = [name for _, _, name in declarations]
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return names


# A receive channel may be absent as a whole, as at one channel, and any
# other port of the lists must be there.
def ports_present(patterns, names):
    kept = []
    for pattern in patterns.split():
        base = pattern.removesuffix("[*]")
        channel = re.match(r"rx\d+_", base)
        if base in names:
            kept.append(pattern)
        elif not channel or any(name.startswith(channel.group(0)) for name in names):
            raise CheckError(f"the netlist has no port {base}")
    return " ".join(kept)


# The port budgets count from a register's clock pin, which the model does
# not have, so both sides time them from the clock port instead.
def write_measure_sdc(sdc, path):
    kept = []
    references = 0
    for line in sdc.read_text().splitlines():
        if line.startswith("current_design"):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            line, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            references += count
        kept.append(line)
    if not any(line.startswith("create_clock") for line in kept):
        raise CheckError(f"{sdc}: no clock")
    path.write_text("\n".join(kept) + "\n")
    return references


def run_side(args, side, work, environment):
    log = work / f"{side}.log"
    with open(log, "w") as handle:
        status = subprocess.run([args.timer, "-no_init", "-exit", "scripts/check_liberty.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "port_timing end" not in text:
        raise CheckError(f"the {side} session stopped (exit {status}), see {log}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"the {side} session reported: {errors[0]}")
    ports = {}
    for line in text.splitlines():
        if not line.startswith("port_timing ") or line == "port_timing end":
            continue
        fields = line.split()
        if len(fields) == 4 and fields[3] == "none":
            ports[fields[2]] = (fields[1], None)
        elif len(fields) == 7:
            ports[fields[2]] = (fields[1], [None if value == "-" else float(value) for value in fields[3:]])
        else:
            raise CheckError(f"{log}: unparsed line: {line}")
    if not ports:
        raise CheckError(f"{log}: no port timing")
    return ports


def compare(flat, model):
    rows = []
    faults = []
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            faults.append(f"{name} is timed on one side only")
            continue
        direction, flat_values = flat[name]
        _, model_values = model[name]
        if flat_values is None and model_values is None:
            continue
        if flat_values is None or model_values is None:
            side = "routed block" if model_values is None else "model"
            faults.append(f"{name} has paths in the {side} alone")
            continue
        for kind, index, arc, sign, pessimism in COLUMNS:
            if kind != direction:
                continue
            flat_slack, model_slack = flat_values[index], model_values[index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                faults.append(f"{name} {arc} is timed on one side only")
                continue
            difference = sign * (model_slack - flat_slack) * 1000.0
            rows.append((name, arc, difference, pessimism * difference))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--views", required=True, type=Path, help="hand-off folder with the netlist and parasitics")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="hand-off SDC of the functional mode")
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file of the corner, repeated")
    parser.add_argument("--cell", default="jse")
    parser.add_argument("--optimistic-ps", type=float, default=10.0, help="largest difference on the unsafe side")
    parser.add_argument("--pessimistic-ps", type=float, default=40.0, help="largest difference on the safe side")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    label = f"{args.corner} with {args.sdc.name}"
    try:
        netlist = args.views / f"{args.cell}.v"
        spef = args.views / f"{args.cell}_{args.corner}.spef"
        for path in [netlist, spef, args.model, args.sdc] + [Path(lib) for lib in args.lib]:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")
        args.work.mkdir(parents=True, exist_ok=True)
        wrapper = args.work / "wrapper.v"
        names = write_wrapper(netlist, args.cell, wrapper)
        measure_sdc = args.work / "measure.sdc"
        if write_measure_sdc(args.sdc, measure_sdc) == 0:
            raise CheckError(f"{args.sdc}: no port budget with a reference pin, not a hand-off SDC")

        inputs = ports_present(INPUTS, names)
        if not re.search(r"\brx\d+_", inputs):
            raise CheckError(f"{netlist}: no receive channel")
        common = dict(os.environ, LIBERTY_LIBS=" ".join(args.lib), LIBERTY_SDC=str(measure_sdc),
                      LIBERTY_INPUTS=inputs, LIBERTY_OUTPUTS=ports_present(OUTPUTS, names), LIBERTY_CELL=args.cell)
        sides = {
            "flat": dict(common, LIBERTY_SIDE="flat", LIBERTY_NETLIST=str(netlist), LIBERTY_TOP=args.cell,
                         LIBERTY_SPEF=str(spef)),
            "model": dict(common, LIBERTY_SIDE="model", LIBERTY_NETLIST=str(wrapper),
                          LIBERTY_TOP=f"{args.cell}_wrapper", LIBERTY_MODEL=str(args.model)),
        }
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {side: pool.submit(run_side, args, side, args.work, environment)
                       for side, environment in sides.items()}
            results = {side: future.result() for side, future in futures.items()}
        rows, faults = compare(results["flat"], results["model"])
        if not rows:
            raise CheckError("no arc to compare")
    except CheckError as error:
        print(f"check_liberty: FAIL: {label}: {error}")
        return 1

    lines = [f"Timing model {args.model} against the routed block, corner {args.corner}, constraints {args.sdc}",
             "Differences are the model's arc less the block's, in ps.",
             "",
             f"{'arc':28s} {'ports':>5s} {'worst ps':>9s}  port"]
    for _, _, arc, _, _ in COLUMNS:
        chosen = [row for row in rows if row[1] == arc]
        if not chosen:
            continue
        worst = max(chosen, key=lambda row: abs(row[2]))
        lines.append(f"{arc:28s} {len(chosen):5d} {worst[2]:+9.1f}  {worst[0]}")
    over = [row for row in rows if row[3] > args.pessimistic_ps or -row[3] > args.optimistic_ps]
    worst = max(rows, key=lambda row: abs(row[2]))
    side = "pessimistic" if worst[3] >= 0 else "optimistic"
    lines.append("")
    lines.append(f"worst {worst[2]:+.1f} ps ({worst[1]} of {worst[0]}, {side}), {len(rows)} arcs, {len(over)} beyond "
                 f"{args.optimistic_ps:g} ps optimistic or {args.pessimistic_ps:g} ps pessimistic")
    for name, arc, difference, _ in sorted(over, key=lambda row: -abs(row[2]))[:20]:
        lines.append(f"  over: {name} {arc} {difference:+.1f} ps")
    for fault in faults:
        lines.append(f"  fault: {fault}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    if over or faults:
        print(f"check_liberty: FAIL: {label}: {len(over)} arcs beyond the bounds, {len(faults)} faults")
        return 1
    print(f"check_liberty: PASS: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
