#!/usr/bin/env python3
"""Density fill of the sealed GDS, outside the keep-out."""

import argparse
import re
import sys
import time

import klayout.db as db

# Drawn layers, fill datatype and blocking layers of the kit
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0)
TRANS, SALBLOCK, NWELL, PWELL_BLOCK, EDGESEAL = (26, 0), (28, 0), (31, 0), (46, 21), (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13")
BOUNDARIES = {(189, 0), (189, 4), (39, 4)}

# Fill tiles: passes of size, pitch and clearance to drawn shapes, in um
# Big metal tiles stay 1 um from drawn metal, above the 0.42 um of MFil.c, so
# that the wide-metal spacing of the grid and the pads is kept too. Small tiles
# then fill the gaps between routes, which the big ones cannot enter.
METAL_PASSES = [(3.6, 5.0, 1.0), (1.2, 2.0, 0.5), (1.0, 1.5, 0.45)]
TOP_METAL_PASSES = [(8.0, 12.0, 3.0)]
FILL_SPACE = 0.5

# Activ tile with a GatPoly bar across it, which overhangs it by 0.2 um at each end
ACTIV_SIZE = 3.8
POLY_BAR = (ACTIV_SIZE + 0.4, 1.4)
FRONT_PITCH = (5.0, 5.0)
FRONT_CLEARANCE = 1.1


def keepout_of(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if len(boxes) != 1:
        sys.exit(f"Fill: expected one placement blockage, the keep-out, in {def_file}, found {len(boxes)}")
    return [int(value) / units for value in boxes[0]]


def grown(region, distance_um, dbu):
    copy = region.dup()
    copy.size(int(round(distance_um / dbu)))
    return copy


def tile_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer).insert(db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu))))
    return cell


def fill(top, region, cell, pitch_x, pitch_y, dbu, offset_y=0.0):
    top.fill_region(region, cell.cell_index(), cell.bbox(),
                    db.Vector(int(round(pitch_x / dbu)), 0), db.Vector(0, int(round(pitch_y / dbu))),
                    db.Point(0, int(round(offset_y / dbu))), None, db.Vector(0, 0), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that holds the keep-out")
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    start = time.monotonic()

    def shapes(pair):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        return region

    # Shapes outside the kit's cells, which the cell outlines stand for
    kit_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(CELL_PREFIXES)]

    def loose_shapes(pair):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(kit_cells)
        return db.Region(iterator)

    def layer(pair):
        return layout.layer(*pair)

    # Fill only inside the seal ring and outside the keep-out
    seal = shapes(EDGESEAL)
    if seal.is_empty():
        sys.exit("Fill: the layout has no seal ring")
    inside = seal.holes().merged()
    die = top.bbox()
    if inside.area() < 0.9 * die.area():
        sys.exit(f"Fill: the seal ring encloses {inside.bbox()}, not the die {die}")
    keepout = db.Region(db.Box(*[int(round(value / dbu)) for value in keepout_of(args.def_file)]))
    area = inside - grown(keepout, 1.0, dbu)
    transistors = loose_shapes(TRANS)
    print(f"Fill: seal ring and keep-out read in {time.monotonic() - start:.0f} s", flush=True)

    # Keep Activ and GatPoly fill off the cells, where it could meet implants and wells
    cells = db.Region()
    for instance in top.each_inst():
        child = instance.cell
        if child.name.startswith(CELL_PREFIXES):
            cells.insert(instance.bbox())
    cells.merge()

    # Metal fill, layer by layer
    # Metal1 is filled only outside the cells, since rows full of cells leave it
    # no room and reading every cell's Metal1 flat takes minutes.
    for name, number in list(METALS.items()) + list(TOP_METALS.items()):
        if name == "Metal1":
            metal = loose_shapes((number, 0)) + cells
        else:
            metal = shapes((number, 0))
        fill_layer = layer((number, FILL_DATATYPE))
        passes = TOP_METAL_PASSES if name in TOP_METALS else METAL_PASSES
        for step, (size, pitch, clearance) in enumerate(passes):
            placed = db.Region(top.begin_shapes_rec(fill_layer))
            blocked = (grown(metal, clearance, dbu) + grown(transistors, 1.0, dbu)
                       + grown(placed, max(FILL_SPACE, pitch - size), dbu) + shapes((number, NOFILL_DATATYPE)))
            free = area - blocked
            tile = tile_cell(layout, f"fill_{name}_{step}", fill_layer, size, size)
            fill(top, free, tile, pitch, pitch, dbu)
        print(f"Fill: {name} done after {time.monotonic() - start:.0f} s", flush=True)

    # Activ and GatPoly fill together, clear of the cells and of drawn front-end shapes
    nwell = loose_shapes(NWELL)
    pwell_block = loose_shapes(PWELL_BLOCK)
    blockers = (loose_shapes(ACTIV) + loose_shapes(GATPOLY) + loose_shapes(CONT) + loose_shapes(PSD)
                + loose_shapes(NSD_BLOCK) + loose_shapes(SALBLOCK) + transistors + cells
                + loose_shapes((ACTIV[0], NOFILL_DATATYPE)) + loose_shapes((GATPOLY[0], NOFILL_DATATYPE)))
    wells = (grown(nwell, FRONT_CLEARANCE, dbu) - grown(nwell, -FRONT_CLEARANCE, dbu)) + nwell
    wells += grown(pwell_block, 1.5, dbu) - grown(pwell_block, -1.5, dbu)
    front = area - grown(blockers, FRONT_CLEARANCE, dbu) - wells
    tile = layout.create_cell("fill_Activ_GatPoly")
    overhang = (POLY_BAR[0] - ACTIV_SIZE) / 2.0
    tile.shapes(layer((ACTIV[0], FILL_DATATYPE))).insert(
        db.DBox(overhang, 0, overhang + ACTIV_SIZE, ACTIV_SIZE).to_itype(dbu))
    bar_bottom = (ACTIV_SIZE - POLY_BAR[1]) / 2.0
    tile.shapes(layer((GATPOLY[0], FILL_DATATYPE))).insert(
        db.DBox(0, bar_bottom, POLY_BAR[0], bar_bottom + POLY_BAR[1]).to_itype(dbu))
    fill(top, front, tile, FRONT_PITCH[0], FRONT_PITCH[1], dbu)
    print(f"Fill: Activ and GatPoly done after {time.monotonic() - start:.0f} s", flush=True)

    # Prove the keep-out empty on every layer but the die outline
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in BOUNDARIES:
            continue
        inside_keepout = db.Region(top.begin_shapes_rec_touching(index, keepout.bbox())) & keepout
        if not inside_keepout.is_empty():
            sys.exit(f"Fill: layer {info.layer}/{info.datatype} has shapes in the keep-out")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"Fill: wrote {args.output} after {time.monotonic() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
