#!/usr/bin/env python3
"""Congestion map of a globally routed layout."""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("BLOCKAGES"):
                section = "blockages"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    cells.append((found.group(2), x, y, width, height))
            if section == "blockages" and "PARTIAL" in line:
                found = re.search(r"PARTIAL ([\d.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not found:
                    sys.exit(f"congestion map: FAIL cannot read the blockage '{line.strip()}' of {path}")
                blockages.append((float(found.group(1)), [int(value) / units for value in found.groups()[1:]]))
    if die is None:
        sys.exit(f"congestion map: FAIL no DIEAREA in {path}")
    return die, cells, blockages


def read_overflow(path):
    edges = []
    with open(path) as handle:
        for line in handle:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                edges.append([float(value) for value in found.groups()])
            elif "bbox" in line:
                sys.exit(f"congestion map: FAIL cannot read the line '{line.strip()}' of {path}")
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--microns-per-pixel", type=float, default=4.0)
    parser.add_argument("--bin", type=float, default=20.0, help="cell density bin in um")
    args = parser.parse_args()

    # Read the layout and the overflowing edges
    sizes = read_sizes(args.lef)
    die, cells, blockages = read_def(args.def_path, sizes)
    edges = read_overflow(args.congestion)
    print(f"congestion map: {len(cells)} cells, {len(blockages)} density caps, {len(edges)} overflowing edges")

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

    # Shade standard-cell density in bins, darker where fuller
    bins = {}
    macros = []
    for master, x, y, cell_width, cell_height in cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        key = (int((x - die[0]) // args.bin), int((y - die[1]) // args.bin))
        bins[key] = bins.get(key, 0.0) + cell_width * cell_height
    for (column, row), area in bins.items():
        level = min(1.0, area / (args.bin * args.bin))
        shade = int(255 - 200 * level)
        x0 = die[0] + column * args.bin
        y0 = die[1] + row * args.bin
        fill((x0, y0, x0 + args.bin, y0 + args.bin), (shade, shade, 255))

    # Draw the SRAMs, the density caps and the overflowing edges
    for box in macros:
        fill(box, (150, 150, 150))
    for density, box in blockages:
        for x in (box[0], box[2]):
            fill((x, box[1], x + scale, box[3]), (0, 150, 0))
        for y in (box[1], box[3]):
            fill((box[0], y, box[2], y + scale), (0, 150, 0))
    for box in edges:
        center_x = (box[0] + box[2]) / 2.0
        center_y = (box[1] + box[3]) / 2.0
        fill((center_x - 3 * scale, center_y - 3 * scale, center_x + 3 * scale, center_y + 3 * scale), (220, 0, 0))

    write_png(args.output, width, height, pixels)
    print(f"congestion map: wrote {args.output} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
