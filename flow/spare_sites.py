#!/usr/bin/env python3
"""Spare cell sites."""

import argparse
import heapq
import math
import sys

BIN = 10.0


# Read the placement that the layout stage wrote
def read_placement(path):
    placement = {"rows": [], "blockages": [], "partial": [], "fixed": [], "paths": [], "cells": [], "groups": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "site":
                    placement["site"] = (float(fields[1]), float(fields[2]))
                elif kind == "row":
                    placement["rows"].append((float(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
                elif kind == "blockage":
                    placement["blockages"].append(tuple(map(float, fields[1:5])))
                elif kind == "partial":
                    placement["partial"].append(tuple(map(float, fields[1:5])))
                elif kind == "path":
                    placement["paths"].append(tuple(map(float, fields[1:5])))
                elif kind == "fixed":
                    placement["fixed"].append(tuple(map(float, fields[1:5])))
                elif kind == "cell":
                    placement["cells"].append((fields[1], *map(float, fields[2:6])))
                elif kind == "kind":
                    placement["groups"].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"spare sites: FAIL unparsed line {number} of {path}: {line.strip()}")
    if not placement["rows"] or not placement["cells"] or not placement["groups"] or "site" not in placement:
        sys.exit(f"spare sites: FAIL {path} lacks rows, cells, site or group kinds")
    return placement


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Pack a group's cells into rows no wider than the widest cell pair
def pack(kinds, row_width):
    rows = [[]]
    used = 0.0
    for name, master, width in kinds:
        if rows[-1] and used + width > row_width:
            rows.append([])
            used = 0.0
        rows[-1].append((name, master, width, used))
        used += width
    return rows


# Choose group centers so that every cell lies within the radius of enough of them
def choose_centers(cells, radius, need, candidates):
    bins = {}
    for name, x, y, width, height in cells:
        key = (int((x + width / 2) // BIN), int((y + height / 2) // BIN))
        bins[key] = max(bins.get(key, 0), need(name))
    reach = int(radius / BIN) + 1
    offsets = [(dx, dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
               if (dx * dx + dy * dy) * BIN * BIN <= radius * radius]
    cover = {key: [(key[0] + dx, key[1] + dy) for dx, dy in offsets if (key[0] + dx, key[1] + dy) in bins]
             for key in candidates}
    left = dict(bins)
    heap = [(-sum(left[b] > 0 for b in cover[key]), key) for key in candidates]
    heapq.heapify(heap)
    chosen = []
    while heap and any(value > 0 for value in left.values()):
        gain, key = heapq.heappop(heap)
        real = sum(left[b] > 0 for b in cover[key])
        if real == 0:
            continue
        if real < -gain:
            heapq.heappush(heap, (-real, key))
            continue
        chosen.append(((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN))
        for b in cover[key]:
            left[b] -= 1
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", required=True, help="rows, blockages and cells of the stage")
    parser.add_argument("--output", required=True, help="cells of the spare groups with their places")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a cell to a group, um")
    parser.add_argument("--margin", type=float, default=0.0, help="radius left for a group's move from its center, um")
    parser.add_argument("--reach", type=float, default=0.0, help="rows this near a cell are covered as cells, um")
    parser.add_argument("--host", nargs="*", default=[], help="name prefixes of the host units")
    parser.add_argument("--host-radius", type=float, required=True, help="the same for host cells, um")
    parser.add_argument("--search", type=float, default=40.0, help="how far a group may move from its center, um")
    parser.add_argument("--row-width", type=float, default=26.0, help="widest row of a group, um")
    args = parser.parse_args()

    placement = read_placement(args.placement)
    site_width, row_height = placement["site"]
    print(f"spare sites: {len(placement['cells'])} cells, {len(placement['rows'])} rows")

    # Move each cell that global placement left off the rows to the nearest row
    # Repair buffers are still over the SRAMs here, and legalization takes them to
    # the nearest free rows, which the groups must then reach.
    cells = []
    moved = 0
    first_row = min(y0 for x0, y0, x1, orient in placement["rows"])
    row_spans = {}
    for x0, y0, x1, orient in placement["rows"]:
        row_spans.setdefault(round((y0 - first_row) / row_height), []).append((x0, x1))
    for name, x, y, width, height in placement["cells"]:
        cx, cy = x + width / 2, y + height / 2
        spans = row_spans.get(int((cy - first_row) // row_height), [])
        if any(x0 <= cx <= x1 for x0, x1 in spans):
            cells.append((name, x, y, width, height))
            continue
        best = min(((min(max(cx, x0), x1) - cx) ** 2 + (min(max(cy, y0), y0 + row_height) - cy) ** 2, x0, y0, x1)
                   for x0, y0, x1, orient in placement["rows"])
        if best[0] > 0.0:
            cx = min(max(cx, best[1] + width / 2), best[3] - width / 2)
            cy = best[2] + row_height / 2
            moved += 1
        cells.append((name, cx - width / 2, cy - height / 2, width, height))
    print(f"spare sites: {moved} cells taken to the nearest row")

    # Cover every cell, and the host cells more densely
    def is_host(name):
        return any(name.startswith(prefix) for prefix in args.host)

    # Take group centers only where rows are, on a grid of two bins
    candidates = set()
    for x0, y0, x1, orient in placement["rows"]:
        for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            if bx % 2 == 0 and int(y0 // BIN) % 2 == 0 and x0 + 15.0 <= (bx + 0.5) * BIN <= x1 - 15.0:
                candidates.add((bx, int(y0 // BIN)))

    # Cover the rows round the cells too, where later repairs put their buffers
    targets = list(cells)
    if args.reach > 0:
        occupied_bins = {(int((x + width / 2) // BIN), int((y + height / 2) // BIN)) for name, x, y, width, height in cells}
        steps = int(args.reach // BIN)
        for x0, y0, x1, orient in placement["rows"]:
            by = int((y0 + row_height / 2) // BIN)
            for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
                if (bx, by) in occupied_bins:
                    continue
                if any((bx + dx, by + dy) in occupied_bins for dx in range(-steps, steps + 1) for dy in range(-steps, steps + 1)):
                    targets.append(("row", (bx + 0.5) * BIN, y0, 0.0, row_height))
        print(f"spare sites: {len(targets) - len(cells)} row places within {args.reach:.0f} um of a cell also covered")

    centers = choose_centers(targets, args.radius - args.margin, lambda name: 1, candidates)
    host_cells = [cell for cell in cells if is_host(cell[0])]
    extra = []
    if host_cells:
        covered = [(x, y) for x, y in centers]
        for center in choose_centers(host_cells, args.host_radius, lambda name: 1, candidates):
            if min(math.dist(center, other) for other in covered) > args.host_radius:
                extra.append(center)
                covered.append(center)
    print(f"spare sites: {len(centers)} groups cover every cell within {args.radius - args.margin:.0f} um, "
          f"{len(extra)} more the host cells within {args.host_radius:.0f} um")

    # Index the rows by their bottom edge
    rows = {}
    for x0, y0, x1, orient in placement["rows"]:
        rows.setdefault(round(y0, 3), []).append((x0, x1, orient))
    row_ys = sorted(rows)

    # Index the cells' area in bins, for the free-site query
    occupied = {}
    for name, x, y, width, height in cells:
        for bx in range(int(x // BIN), int((x + width) // BIN) + 1):
            for by in range(int(y // BIN), int((y + height) // BIN) + 1):
                occupied[(bx, by)] = occupied.get((bx, by), 0.0) + width * height / (
                    (int((x + width) // BIN) - int(x // BIN) + 1) * (int((y + height) // BIN) - int(y // BIN) + 1))

    # Index the wires of the worst paths in bins, which the groups keep off
    path_bins = {}
    for box in placement["paths"]:
        for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                path_bins.setdefault((bx, by), []).append(box)

    def on_path(box):
        return any(overlaps(box, other)
                   for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1)
                   for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1)
                   for other in path_bins.get((bx, by), []))

    group_rows = pack(placement["groups"], args.row_width)
    group_width = max(sum(cell[2] for cell in row) for row in group_rows)
    group_height = len(group_rows) * row_height
    taken = []

    # Find a free place for each group near its center
    def place(center):
        best = None
        cx, cy = center
        for y0 in row_ys:
            if abs(y0 + group_height / 2 - cy) > args.search:
                continue
            span = [round(y0 + index * row_height, 3) for index in range(len(group_rows))]
            if any(y not in rows for y in span):
                continue
            steps = int(args.search // site_width)
            for step in range(-steps, steps + 1):
                x0 = math.floor((cx - group_width / 2) / site_width) * site_width + step * site_width
                box = (x0, y0, x0 + group_width, y0 + group_height)
                if not all(any(a <= box[0] + 1e-6 and box[2] <= b + 1e-6 for a, b, o in rows[y]) for y in span):
                    continue
                if any(overlaps(box, other) for other in placement["blockages"] + placement["fixed"]):
                    continue
                if any(overlaps((box[0] - 2, box[1], box[2] + 2, box[3]), other) for other in taken):
                    continue
                crowd = sum(occupied.get((bx, by), 0.0)
                            for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1)
                            for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1))
                partial = any(overlaps(box, other) for other in placement["partial"])
                cost = crowd + 1000.0 * partial + 3000.0 * on_path(box) \
                    + 10.0 * math.dist((x0 + group_width / 2, y0 + group_height / 2), center)
                if best is None or cost < best[0]:
                    best = (cost, box)
        return best

    # Place the groups, then add groups for the cells that the places leave too far
    def center_of(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    pending = centers + extra
    stalled = 0
    for attempt in range(4):
        for center in pending:
            found = place(center)
            if found is None:
                sys.exit(f"spare sites: FAIL no free place within {args.search:.0f} um of "
                         f"({center[0]:.1f}, {center[1]:.1f})")
            taken.append(found[1])
        places = [center_of(box) for box in taken]
        far = [cell for cell in targets
               if min(math.dist((cell[1] + cell[3] / 2, cell[2] + cell[4] / 2), place) for place in places) > args.radius]
        print(f"spare sites: pass {attempt + 1} leaves {len(far)} cells farther than {args.radius:.0f} um")
        if not far or (attempt and len(far) >= stalled):
            break
        stalled = len(far)
        pending = choose_centers(far, args.radius, lambda name: 1, candidates)

    crossing = sum(on_path(box) for box in taken)
    print(f"spare sites: {len(placement['paths'])} path boxes, {crossing} groups left on one")

    lines = []
    number = 0
    for box in taken:
        for index, row in enumerate(group_rows):
            y = round(box[1] + index * row_height, 3)
            orient = next(o for a, b, o in rows[y] if a <= box[0] + 1e-6 and box[2] <= b + 1e-6)
            for name, master, width, offset in row:
                lines.append(f"{number:03d} {name} {master} {box[0] + offset:.3f} {y:.3f} {orient}")
        number += 1

    # Measure the coverage that the places give
    places = [center_of(box) for box in taken]
    worst = max(min(math.dist((x + width / 2, y + height / 2), place) for place in places)
                for name, x, y, width, height in cells)
    print(f"spare sites: {number} groups of {group_width:.2f} x {group_height:.2f} um, "
          f"{number * sum(cell[2] for row in group_rows for cell in row) * row_height:.0f} um2, "
          f"farthest cell {worst:.1f} um from a group")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
