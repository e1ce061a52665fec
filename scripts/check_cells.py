#!/usr/bin/env python3
"""Fail on any standard-cell instance whose master is off the approved list."""

import argparse
import gzip
import re
import sys
from collections import Counter

KIT_PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "wand", "wor", "parameter",
    "localparam", "defparam", "specify", "endspecify", "genvar", "generate",
    "endgenerate", "initial", "always", "function", "endfunction", "task",
    "endtask", "integer", "real", "time", "timescale", "default_nettype",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(instances) != int(section.group(1)):
        raise ValueError("COMPONENTS says %s, found %d" % (section.group(1), len(instances)))
    return instances


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    instances = []
    for statement in text.split(";"):
        # escaped identifiers end at white space and may hold any character
        words = re.findall(r"\\\S+|[A-Za-z_`][\w$]*|#|\(", statement)
        if len(words) < 3 or words[0] in VERILOG_KEYWORDS or words[0].startswith("`"):
            continue
        if words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] in VERILOG_KEYWORDS:
            continue
        master = words[0]
        rest = statement.split(master, 1)[1].lstrip()
        if rest.startswith("#"):
            depth = 0
            for index, char in enumerate(rest):
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        rest = rest[index + 1:].lstrip()
                        break
        name = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", rest)
        if name is None:
            continue
        if master not in modules:
            instances.append((name.group(1), master))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF (plain or .gz)")
    parser.add_argument("--approved", default="build/kit/approved_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="a macro master that may appear")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    try:
        approved = set(read_text(args.approved).split())
        text = read_text(args.netlist)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        instances = def_instances(text) if is_def else verilog_instances(text)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print("check_cells: FAIL: cannot read input: %s" % error)
        return 1
    if not approved:
        print("check_cells: FAIL: approved list %s is empty" % args.approved)
        return 1
    if not instances:
        print("check_cells: FAIL: no instances in %s" % args.netlist)
        return 1

    macros = set(args.macro)
    off_list = []
    unknown = []
    for name, master in instances:
        if master.startswith(KIT_PREFIXES):
            if master not in approved:
                off_list.append((name, master))
        elif master not in macros:
            unknown.append((name, master))

    kit_count = sum(1 for _, master in instances if master.startswith(KIT_PREFIXES))
    macro_count = sum(1 for _, master in instances if master in macros)
    for name, master in off_list:
        print("off the approved list: %s %s" % (master, name))
    for name, master in unknown:
        print("unknown master: %s %s" % (master, name))
    if off_list or unknown:
        summary = Counter(master for _, master in off_list + unknown)
        print("check_cells: FAIL: %s: %d off the list, %d unknown (%s)" % (
            args.netlist, len(off_list), len(unknown),
            ", ".join("%s x%d" % item for item in sorted(summary.items()))))
        return 1
    if not args.quiet:
        print("check_cells: PASS: %s: %d cells, %d macros, all on the approved list" % (
            args.netlist, kit_count, macro_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
