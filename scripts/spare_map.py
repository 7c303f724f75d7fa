#!/usr/bin/env python3
"""Map of the spare cells and an ECO's rerouted nets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from congestion_map import read_def, read_sizes, write_png

SPARE = re.compile(r"spare_(\d+)_")


# Collect the routed segments of the named nets from the DEF
def read_wires(path, names, units=1000.0):
    wires = []
    found_nets = set()
    current = None
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                current = name if name in names else None
                if current:
                    found_nets.add(current)
            if current is None:
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    wires.append((last, (x, y)))
                last = (x, y)
    return wires, found_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", help="list of the nets that an ECO rerouted")
    parser.add_argument("--used", help="list of the spare cells that an ECO used")
    parser.add_argument("--output", required=True)
    parser.add_argument("--microns-per-pixel", type=float, default=3.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, _ = read_def(args.def_path, sizes)
    names = set()
    if args.nets:
        with open(args.nets) as handle:
            names = {line.strip() for line in handle if line.strip()}
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}

    # Read the spare groups by name from the components
    groups = {}
    used_groups = set()
    with open(args.def_path) as handle:
        for line in handle:
            found = re.match(r"\s*- (spare_(\d+)_\S+) (\S+) .*(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x, y = int(found.group(4)) / 1000.0, int(found.group(5)) / 1000.0
                width, height = sizes.get(found.group(3), (2.0, 3.78))
                box = groups.get(found.group(2), [x, y, x + width, y + height])
                groups[found.group(2)] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
                if found.group(1) in used:
                    used_groups.add(found.group(2))
    if not groups:
        sys.exit(f"spare map: FAIL no spare cells in {args.def_path}")
    wires, found_nets = read_wires(args.def_path, names) if names else ([], set())
    if names and found_nets != names:
        sys.exit(f"spare map: FAIL nets not in the DEF: {', '.join(sorted(names - found_nets)[:5])}")
    print(f"spare map: {len(groups)} groups, {len(used_groups)} used, {len(found_nets)} nets with {len(wires)} segments")

    scale = args.microns_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, color):
        x0 = max(0, int((box[0] - die[0]) / scale))
        x1 = min(width - 1, int((box[2] - die[0]) / scale))
        y0 = max(0, int((box[1] - die[1]) / scale))
        y1 = min(height - 1, int((box[3] - die[1]) / scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # Draw the cells light, the SRAMs grey, the groups and the rerouted wires on top
    for master, x, y, cell_width, cell_height in cells:
        if master.startswith("RM_IHPSG13"):
            fill((x, y, x + cell_width, y + cell_height), (150, 150, 150))
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_IOPad",
                                                                    "sg13g2_Corner")):
            fill((x, y, x + cell_width, y + cell_height), (205, 215, 235))
    for (x0, y0), (x1, y1) in wires:
        fill((min(x0, x1) - scale / 2, min(y0, y1) - scale / 2, max(x0, x1) + scale / 2, max(y0, y1) + scale / 2),
             (0, 170, 200))
    for group, box in groups.items():
        margin = 2 * scale
        color = (220, 0, 0) if group in used_groups else (240, 140, 0)
        fill((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), color)

    write_png(args.output, width, height, pixels)
    print(f"spare map: wrote {args.output} ({width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
