#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros merged in."""

import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = [68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="layer map from DEF purposes to GDS layers")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF, with every cell left empty for its GDS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # The reader looks for relative LEF paths beside the DEF, and a LEF that
    # it misses costs the signal vias with no more than a warning.
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit("merge_gds: no LEF %s" % path)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("merge_gds: no cell %s in %s" % (args.top, args.def_file))

    # Cell and macro layouts fill the empty cells of the same name
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)
    for path in args.gds:
        layout.read(path)

    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            missing.append(name)
    if missing:
        sys.exit("merge_gds: no layout for %s" % ", ".join(missing))

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Top-level pins on the drawing layer too, so that a wire that ends at
    # a pin meets metal of the same datatype
    copied = 0
    for metal in METAL_LAYERS:
        pin_layer = layout.find_layer(metal, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(metal, DRAWING_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        missing_metal = pins - db.Region(top.shapes(drawing_layer))
        if not missing_metal.is_empty():
            top.shapes(drawing_layer).insert(missing_metal)
            copied += missing_metal.count()
    print("merge_gds: %d cells, %d pin shapes copied to datatype %d" % (len(used), copied, DRAWING_DATATYPE))

    layout.write(args.out)
    print("merge_gds: wrote %s" % args.out)


if __name__ == "__main__":
    main()
