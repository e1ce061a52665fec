#!/usr/bin/env python3
"""Draw several GDS layouts side by side, at one scale, in one small PNG.

Each layout's top cell is placed with its bounding box's lower edge on one
line, left to right in the order given, with a gap between them, so that
outlines of different sizes can be compared directly.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import style_view


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, action="append",
                        help="a layout; give the option once for each, left to right")
    parser.add_argument("--layers", required=True, help="layer properties file (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--gap", type=float, default=250.0, help="space between layouts, um")
    parser.add_argument("--show", default="69/20,70/20,71/20,72/20",
                        help="layers drawn, as layer/datatype; the rest are hidden")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    # The layouts share library cells; renamed copies keep each one whole.
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    tops = []
    for path in args.gds:
        before = set(cell.cell_index() for cell in layout.top_cells())
        layout.read(path, options)
        new = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
        if len(new) != 1:
            sys.exit("pair_picture: %s holds %d top cells, expected 1" % (path, len(new)))
        tops.append(new[0])

    pair = layout.create_cell("PAIR")
    x = 0.0
    for cell in tops:
        box = cell.dbbox()
        if box.empty():
            sys.exit("pair_picture: top cell %s is empty" % cell.name)
        shift = db.DCplxTrans(1.0, 0, False, x - box.left, -box.bottom)
        pair.insert(db.DCellInstArray(cell.cell_index(), shift))
        print("pair_picture: %s at x %.0f um, %.0f x %.0f um" % (
            cell.name, x, box.width(), box.height()))
        x += box.width() + args.gap

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.active_cellview().cell = pair
    style_view(view, args.layers, args.show)
    outline = pair.dbbox()
    height = max(1, round(args.width * outline.height() / outline.width()))
    view.zoom_box(outline)
    view.save_image(args.out, args.width, height)
    print("pair_picture: %s, %d x %d px, %.0f x %.0f um, %.2f um a pixel" % (
        args.out, args.width, height, outline.width(), outline.height(),
        outline.width() / args.width))


if __name__ == "__main__":
    main()
