#!/usr/bin/env python3
"""Build the approved sky130_fd_sc_hd views under build/kit by removing cells."""

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Families removed by the product's quality list, matched on the name
# without prefix and drive suffix
REMOVED_FAMILIES = {
    "nand4", "nand4b", "nand4bb",
    "nor4", "nor4b", "nor4bb",
    "and4", "and4b", "and4bb",
    "or4", "or4b", "or4bb",
    "a41o", "a41oi", "o41a", "o41ai",
    "a2111o", "a2111oi", "o2111a", "o2111ai",
    "mux4", "xor3", "xnor3",
}


def is_removed(cell):
    if not cell.startswith(PREFIX):
        return False
    base = cell[len(PREFIX):]
    family, _, drive = base.rpartition("_")
    if not family:
        return False
    return family in REMOVED_FAMILIES or drive == "0"


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index + 2) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


CELL_RE = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)


def filter_liberty(text):
    kept = []
    removed = []
    pieces = []
    position = 0
    for match in CELL_RE.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        end = group_end(text, match.end() - 1)
        if is_removed(name):
            pieces.append(text[position:match.start()])
            # drop the rest of the closing line too
            newline = text.find("\n", end)
            position = len(text) if newline < 0 else newline + 1
            removed.append(name)
        else:
            kept.append(name)
    pieces.append(text[position:])
    return "".join(pieces), kept, removed


MACRO_RE = re.compile(r"^MACRO[ \t]+(\S+)[ \t]*$", re.M)


def filter_lef(text):
    kept = []
    removed = []
    pieces = []
    position = 0
    for match in MACRO_RE.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        closing = re.compile(r"^END[ \t]+" + re.escape(name) + r"[ \t]*$", re.M)
        end_match = closing.search(text, match.end())
        if end_match is None:
            raise ValueError("MACRO %s has no END" % name)
        if is_removed(name):
            pieces.append(text[position:match.start()])
            position = end_match.end() + 1
            removed.append(name)
        else:
            kept.append(name)
    pieces.append(text[position:])
    return "".join(pieces), kept, removed


def write(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    library = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd")
    os.makedirs(args.out, exist_ok=True)

    # Liberty, one file a corner
    removed_names = set()
    liberty_cells = None
    for corner in CORNERS:
        source = os.path.join(library, "lib", PREFIX + corner + ".lib")
        with open(source) as handle:
            text, kept, removed = filter_liberty(handle.read())
        if not removed:
            sys.exit("approved_cells: nothing removed from %s" % source)
        if liberty_cells is not None and set(kept) != liberty_cells:
            sys.exit("approved_cells: %s keeps another set of cells" % source)
        liberty_cells = set(kept)
        removed_names.update(removed)
        write(os.path.join(args.out, PREFIX + corner + ".lib"), text)

    # Cell LEF
    source = os.path.join(library, "lef", "sky130_fd_sc_hd.lef")
    with open(source) as handle:
        text, lef_cells, removed = filter_lef(handle.read())
    removed_names.update(removed)
    write(os.path.join(args.out, "sky130_fd_sc_hd.lef"), text)

    # Every family on the list must have matched something, or the kit has
    # changed under us and the list no longer means what it says
    matched = {name[len(PREFIX):].rpartition("_")[0] for name in removed_names}
    missing = sorted(REMOVED_FAMILIES - matched)
    if missing:
        sys.exit("approved_cells: no cell of " + " ".join(missing))
    leftover = [name for name in liberty_cells | set(lef_cells) if is_removed(name)]
    if leftover:
        sys.exit("approved_cells: still present: " + " ".join(sorted(leftover)))

    approved = sorted(liberty_cells | set(lef_cells))
    write(os.path.join(args.out, "approved_cells.txt"), "\n".join(approved) + "\n")
    write(os.path.join(args.out, "removed_cells.txt"), "\n".join(sorted(removed_names)) + "\n")
    print("approved_cells: %d approved, %d removed" % (len(approved), len(removed_names)))


if __name__ == "__main__":
    main()
