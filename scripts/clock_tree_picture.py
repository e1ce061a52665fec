#!/usr/bin/env python3
"""Draw the core clock tree that scripts/clock_tree_dump.tcl wrote as a PNG:
the outline, the SRAMs, and a straight line from each clock driver to each
load, coloured by class (trunk red, tap nets green, tree blue, leaf nets
grey), with the taps as green squares."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# class: (layer, line width in um, colour)
CLASSES = {
    "leaf": (10, 3.0, 0xc8c8c8),
    "tree": (11, 5.0, 0x3060d0),
    "tap": (12, 8.0, 0x10a020),
    "trunk": (13, 14.0, 0xd02020),
}
OUTLINE = (1, 0x000000)
MACRO = (2, 0xf0d8e8)
TAP = (20, 0x10a020)


def read_dump(path):
    outline, macros, taps, edges = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "outline":
                    outline = [tuple(float(value) for value in point.split(",")) for point in fields[1:]]
                elif kind == "macro":
                    macros.append(tuple(float(value) for value in fields[1:5]))
                elif kind == "tap":
                    taps.append((fields[1], float(fields[2]), float(fields[3])))
                elif kind == "edge" and fields[1] in CLASSES:
                    edges.append((fields[1],) + tuple(float(value) for value in fields[2:6]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit("clock_tree_picture: %s line %d does not parse: %s" % (path, number, line.strip()))
    if len(outline) < 3 or not edges:
        sys.exit("clock_tree_picture: %s has no outline or no clock lines" % path)
    return outline, macros, taps, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    outline, macros, taps, edges = read_dump(args.dump)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock_tree")
    outline_layer = layout.layer(OUTLINE[0], 0)
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(x, y) for x, y in outline + outline[:1]], 8.0))
    macro_layer = layout.layer(MACRO[0], 0)
    for x0, y0, x1, y1 in macros:
        top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))
    for name in ("leaf", "tree", "tap", "trunk"):
        layer_number, width, _ = CLASSES[name]
        layer = layout.layer(layer_number, 0)
        for kind, x0, y0, x1, y1 in edges:
            if kind == name:
                top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))
    tap_layer = layout.layer(TAP[0], 0)
    for name, x, y in taps:
        top.shapes(tap_layer).insert(db.DBox(x - 30, y - 30, x + 30, y + 30))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    order = [(MACRO[0], MACRO[1]), (OUTLINE[0], OUTLINE[1])] + \
        [(CLASSES[name][0], CLASSES[name][2]) for name in ("leaf", "tree", "tap", "trunk")] + [(TAP[0], TAP[1])]
    for layer_number, colour in order:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer_number, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    box = view.box()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print("clock_tree_picture: %s, %d x %d px, %d lines, %d taps" % (args.out, args.width, height, len(edges), len(taps)))


if __name__ == "__main__":
    main()
