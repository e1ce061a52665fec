#!/usr/bin/env python3
"""Draw a small PNG picture of a GDS layout."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def style_view(view, layers, show, depth=30):
    """Load the layer properties, white background, no grid or text, and
    only the layers in show (layer/datatype, comma-separated) visible."""
    view.load_layer_props(layers)
    view.max_hier_levels = depth
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # At a few microns a pixel the rails and lower layers fill the rows
    # solid, so only the upper metals are drawn.
    shown = set(tuple(int(part) for part in item.split("/")) for item in show.split(","))
    for properties in view.each_layer():
        properties.visible = (properties.source_layer, properties.source_datatype) in shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties file (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--depth", type=int, default=30,
                        help="hierarchy levels drawn; deeper cells show as labelled frames")
    parser.add_argument("--show", default="69/20,70/20,71/20,72/20",
                        help="layers drawn, as layer/datatype; the rest are hidden")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if not view.cellview(0).layout().top_cells():
        sys.exit("layout_picture: %s holds no cell" % args.gds)
    style_view(view, args.layers, args.show, args.depth)
    view.zoom_fit()

    box = view.box()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    outline = view.cellview(0).layout().top_cell().dbbox()
    print("layout_picture: %s, %d x %d px, layout %.0f x %.0f um" % (
        args.out, args.width, height, outline.width(), outline.height()))


if __name__ == "__main__":
    main()
