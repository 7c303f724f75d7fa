#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the kit's cells, pads and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layouts that stand in for the LEF macros
    libraries = []
    for path in args.gds:
        print(f"GDS: reading cells from {path}", flush=True)
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Read the DEF with absolute LEF paths, so that vias are found wherever it lies
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"GDS: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)

    # Check that every placed cell found its layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS: no top cell {args.top}")
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"GDS: cells without a layout: {' '.join(empty)}")
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [args.top]:
        sys.exit(f"GDS: expected the one top cell {args.top}, found {' '.join(top_cells)}")

    layout.write(args.output)
    print(f"GDS: wrote {args.output} with {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
