#!/usr/bin/env python3
"""Draw the top metals and TopVia2 of a window of one or more GDS files, side by side.

Each panel shows TopMetal1 and TopMetal2 as outlines and the TopVia2 cuts
filled, of the top cell and every cell below it, so that a cut of the layout
over a cell's own cuts shows as a merged or crowded patch.
"""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = [("TopMetal1", 126, 0, "#3060ff", 1), ("TopMetal2", 134, 0, "#20a020", 1), ("TopVia2", 133, 0, "#d02020", 0)]


def panel(path, top_name, box, width, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(path, True)
    view.max_hier()
    layout = view.cellview(index).layout()
    view.select_cell(layout.cell(top_name).cell_index(), index)
    view.clear_layers()
    for name, layer, datatype, color, hollow in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 1 if hollow else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(output, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--output", nargs="+", required=True, help="one PNG per GDS")
    args = parser.parse_args()
    if len(args.output) != len(args.gds):
        parser.error("give one output per GDS")
    box = db.DBox(*map(float, args.box.split(",")))
    for path, output in zip(args.gds, args.output):
        panel(path, args.top, box, args.width, output)
        print(f"cut picture: {path} -> {output}")


if __name__ == "__main__":
    main()
