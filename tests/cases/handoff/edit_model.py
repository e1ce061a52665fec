#!/usr/bin/env python3
"""Copy a timing model with the tables of one pin's arc moved by a fixed time."""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(block, amount):
    def shift_row(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.5f}" for value in numbers) + '"'

    def shift_table(match):
        return re.sub(r'"([^"]*)"', shift_row, match.group(0))

    return re.sub(r"values\s*\([^)]*\)", shift_table, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--add", required=True, type=float, help="ns added to every entry")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.lib.read_text()
    pin = re.search(r'pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        print(f"edit_model: FAIL: no pin {args.pin} in {args.lib}")
        return 1
    pin_end = block_end(text, pin.start())
    edited = 0
    position = pin.end()
    while True:
        timing = re.compile(r"timing\s*\(\s*\)\s*\{").search(text, position, pin_end)
        if not timing:
            break
        timing_end = block_end(text, timing.start())
        block = text[timing.start():timing_end]
        if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", block):
            changed = shift_values(block, args.add)
            text = text[:timing.start()] + changed + text[timing_end:]
            pin_end += len(changed) - len(block)
            timing_end = timing.start() + len(changed)
            edited += 1
        position = timing_end
    if edited == 0:
        print(f"edit_model: FAIL: pin {args.pin} has no {args.timing_type} arc")
        return 1
    args.out.write_text(text)
    print(f"edit_model: {args.pin} {args.timing_type} moved by {args.add} ns in {edited} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
