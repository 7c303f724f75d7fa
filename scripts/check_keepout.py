#!/usr/bin/env python3
"""Keep-out check of the final GDS."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# Die outline markers, one box over the whole die, which also cover the keep-out
OUTLINE_LAYERS = {(189, 0), (189, 4), (39, 4)}


def read_core(path):
    """Core box from the rows of a DEF, and its placement blockages."""
    units = None
    rows = []
    blockages = []
    in_blockages = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                in_blockages = False
            elif in_blockages and "PLACEMENT" in line:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if box:
                    blockages.append(tuple(int(value) for value in box.groups()))
    if units is None or len(rows) < 2:
        raise ValueError(f"{path} has no units or fewer than two rows")
    heights = sorted({y for _, y, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    return tuple(value / units for value in core), [tuple(value / units for value in box) for box in blockages]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    start = time.monotonic()

    # Find the keep-out, the south-east square of the core
    settings = read_settings(args.settings)
    size = float(settings["keepout_size"])
    print(f"check keepout: reading {args.def_file}", flush=True)
    core, blockages = read_core(args.def_file)
    keepout = (core[2] - size, core[1], core[2], core[1] + size)
    print(f"check keepout: core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})")
    print(f"check keepout: keep-out {size:.1f} um square, ({keepout[0]:.2f}, {keepout[1]:.2f}) to "
          f"({keepout[2]:.2f}, {keepout[3]:.2f})")
    faults = []
    for box in blockages:
        print(f"check keepout: DEF placement blockage ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    if not any(all(abs(a - b) < 0.01 for a, b in zip(box, keepout)) for box in blockages):
        faults.append("no placement blockage of the DEF matches the keep-out")

    # Read the GDS
    print(f"check keepout: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    area = db.Box(*[int(round(value / dbu)) for value in keepout])
    area_region = db.Region(area)
    die = top.bbox()
    print(f"check keepout: top cell {top.name}, {die.to_dtype(dbu)}, {len(list(layout.layer_indexes()))} layers, "
          f"read after {time.monotonic() - start:.1f} s", flush=True)

    # Count the shapes of every layer that reach into the keep-out
    found = {}
    allowed = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes = top.begin_shapes_rec_overlapping(index, area)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shape.text.transformed(shapes.trans()).trans.disp
                inside = area.left < point.x < area.right and area.bottom < point.y < area.top
                polygon = None
            else:
                polygon = shape.polygon.transformed(shapes.trans()) if shape.polygon else None
                inside = polygon is not None and not (db.Region(polygon) & area_region).is_empty()
            if inside:
                outline = (key in OUTLINE_LAYERS and polygon is not None and polygon.is_box()
                           and area.inside(polygon.bbox()) and polygon.bbox().area() >= 0.9 * die.area())
                target = allowed if outline else found
                target[key] = target.get(key, 0) + 1
            shapes.next()

    for key, count in sorted(allowed.items()):
        print(f"check keepout: allowed {key[0]}/{key[1]}: {count} die outline box")
    for key, count in sorted(found.items()):
        faults.append(f"layer {key[0]}/{key[1]} has {count} shapes in the keep-out")
    print(f"check keepout: searched in {time.monotonic() - start:.1f} s")
    for fault in faults:
        print(f"check keepout: FAIL {fault}")
    if faults:
        print(f"check keepout: {len(faults)} faults")
        return 1
    print("check keepout: the keep-out is empty on every layer, fill included")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        print(f"check keepout: FAIL the settings lack {error}")
        sys.exit(1)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check keepout: FAIL cannot read the inputs: {error}")
        sys.exit(1)
