#!/usr/bin/env python3
"""Digest of the base layers of a layout."""

import argparse
import hashlib
import multiprocessing
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool
import os
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

FORMAT = 1
TILE_UM = 200
TILE_HASH_LENGTH = 16
TILES_SHOWN = 20

# Layers that a metal-only ECO may change, by the kit's layer names
BACK_END = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad", "NoMetFiller")

# Front-end layers that every base must hold
# nSD is not among them: the kit's cells and pads draw no nSD, since the n+
# implant is taken where pSD is absent. It is digested like any other
# front-end layer when a GDS holds it.
REQUIRED = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "pSD.drawing", "NWell.drawing",
            "ThickGateOx.drawing", "SalBlock.drawing", "Activ.filler", "GatPoly.filler")

# Set before the workers fork, so that they share the layout that was read once
LAYOUT = None
TOP = None


class DigestError(Exception):
    pass


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise DigestError(f"cannot read the {what} {path}")


def tile_name(tile, tile_um):
    x, y = tile
    return (f"tile {x},{y} (x {x * tile_um} to {(x + 1) * tile_um} um, "
            f"y {y * tile_um} to {(y + 1) * tile_um} um)")


def hash_tiles(entries):
    """SHA-256 of sorted (text, tile) entries, and a shorter hash and count per tile."""
    entries.sort()
    whole = hashlib.sha256()
    tiles = {}
    for text, tile in entries:
        line = (text + "\n").encode()
        whole.update(line)
        slot = tiles.get(tile)
        if slot is None:
            slot = tiles[tile] = [0, hashlib.sha256()]
        slot[0] += 1
        slot[1].update(line)
    return whole.hexdigest(), {tile: (count, hasher.hexdigest()[:TILE_HASH_LENGTH])
                               for tile, (count, hasher) in tiles.items()}


# Cells of the DEF
def read_def(path, tile_um):
    readable(path, "DEF")
    units = None
    design = None
    die = None
    declared = None
    statements = []
    pending = ""
    in_components = False
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if in_components:
                if text.startswith("END COMPONENTS"):
                    break
                pending += " " + text
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    if statement.strip():
                        statements.append(statement.strip())
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("DIEAREA"):
                die = " ".join(re.findall(r"-?\d+", text))
            elif text.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if not match:
                    raise DigestError(f"{path}: unparsed line: {text}")
                declared = int(match.group(1))
                in_components = True
    if units is None or design is None or die is None:
        raise DigestError(f"{path} lacks its UNITS, DESIGN or DIEAREA")
    if not declared:
        raise DigestError(f"{path} has no components")

    # Master, place and orientation of every placed cell
    # Instance names are left out: the masks do not depend on them, and an ECO
    # may rename a spare cell that it connects.
    tile = tile_um * units
    entries = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DigestError(f"{path}: unparsed component: {statement[:120]}")
        if re.search(r"\+\s*UNPLACED\b", statement):
            raise DigestError(f"{path}: component {words[1]} is not placed")
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not match:
            raise DigestError(f"{path}: component {words[1]} has no placement")
        x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
        entries.append((f"{words[2]} {x} {y} {orientation}", (x // tile, y // tile)))
    if len(entries) != declared:
        raise DigestError(f"{path} declares {declared} components and holds {len(entries)}")

    masters = {}
    for text, _ in entries:
        master = text.split()[0]
        masters[master] = masters.get(master, 0) + 1
    listing, tiles = hash_tiles(entries)
    return {"design": design, "die": die, "cells": f"{len(entries)} {listing}", "masters": masters,
            "cell_tiles": tiles}


# Layer names and numbers of the kit
def kit_layers(path):
    readable(path, "layer properties")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise DigestError(f"cannot parse {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = (properties.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    known = {name.split(".")[0] for name in names.values()}
    missing = [name for name in BACK_END if name not in known]
    missing += [name for name in REQUIRED if name not in names.values()]
    if missing:
        raise DigestError(f"the layer properties {path} lack {', '.join(missing)}")
    return names


# Merged polygons of one layer, flat from the top cell, as text
# A polygon belongs to the tile of its lower left corner, so a change to a
# large NWell or implant polygon is reported there.
def hash_layer(task):
    index, tile_dbu = task
    start = time.monotonic()
    region = db.Region(TOP.begin_shapes_rec(index))
    entries = []
    for polygon in region.merged().each():
        box = polygon.bbox()
        entries.append((str(polygon), (box.left // tile_dbu, box.bottom // tile_dbu)))
    count = len(entries)
    whole, tiles = hash_tiles(entries)
    return index, count, whole, tiles, time.monotonic() - start


# Front-end layers of the GDS
# Every layer is flattened from the top cell and merged, and the merged
# polygons are hashed. This holds the masks alone, whatever hierarchy, cell
# names and arrays the GDS writer chose. Cont, with 12.6 million polygons on
# the 2.7 mm die, takes about three minutes and 6 GB by itself, so the layers
# are shared among worker processes.
def read_gds(path, layer_names, threads, tile_um):
    global LAYOUT, TOP
    readable(path, "GDS")
    LAYOUT = db.Layout()
    try:
        LAYOUT.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read the GDS {path}: {error}")
    tops = LAYOUT.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells, not one")
    TOP = tops[0]
    tile_dbu = int(round(tile_um / LAYOUT.dbu))

    back_numbers = {number for (number, _), name in layer_names.items() if name.split(".")[0] in BACK_END}
    tasks = []
    names = {}
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if info.layer in back_numbers or TOP.begin_shapes_rec(index).at_end():
            continue
        names[index] = (layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"),
                        f"{info.layer}/{info.datatype}")
        weight = sum(cell.shapes(index).size() for cell in LAYOUT.each_cell())
        tasks.append((weight, index))
    held = {name for name, _ in names.values()}
    absent = [name for name in REQUIRED if name not in held]
    if absent:
        raise DigestError(f"{path} lacks the front-end layer {', '.join(absent)}")
    print(f"base digest: {len(tasks)} front-end layers in {path}, top cell {TOP.name}", flush=True)

    # Largest layers first, so that the workers finish together
    tasks = [(index, tile_dbu) for _, index in sorted(tasks, key=lambda task: (-task[0], task[1]))]
    layers = {}

    def record(result):
        index, count, whole, tiles, seconds = result
        name, source = names[index]
        print(f"base digest: {name} ({source}) {count} polygons, hashed in {seconds:.0f} s", flush=True)
        if name in REQUIRED and count == 0:
            raise DigestError(f"{path} holds no polygons on the front-end layer {name}")
        layers[name] = {"source": source, "summary": f"{source} {count} {whole}", "tiles": tiles}

    if threads > 1:
        try:
            with ProcessPoolExecutor(min(threads, len(tasks)), mp_context=multiprocessing.get_context("fork")) as pool:
                for future in as_completed([pool.submit(hash_layer, task) for task in tasks]):
                    record(future.result())
        except BrokenProcessPool:
            raise DigestError("a worker stopped before it hashed its layer, perhaps for lack of memory; "
                              "give fewer threads")
    else:
        for task in tasks:
            record(hash_layer(task))
    return {"top": TOP.name, "layers": layers}


# Digest file
def write_digest(path, cells, layout, sources, tile_um):
    lines = [f"# Base digest written by scripts/base_digest.py from {sources}; do not edit",
             "# Cells: master, place and orientation from the DEF. Layers: flat merged polygons of the GDS.",
             f"format {FORMAT}", f"tile_um {tile_um}", f"design {cells['design']}", f"die {cells['die']}",
             f"cells {cells['cells']}"]
    lines += [f"master {master} {count}" for master, count in sorted(cells["masters"].items())]
    lines += [f"cell_tile {x} {y} {count} {value}"
              for (x, y), (count, value) in sorted(cells["cell_tiles"].items())]
    lines.append(f"gds_top {layout['top']}")
    ordered = sorted(layout["layers"], key=lambda name: tuple(map(int, layout["layers"][name]["source"].split("/"))))
    lines.append("layers " + " ".join(ordered))
    for name in ordered:
        layer = layout["layers"][name]
        lines.append(f"layer {name} {layer['summary']}")
        lines += [f"layer_tile {name} {x} {y} {count} {value}"
                  for (x, y), (count, value) in sorted(layer["tiles"].items())]
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_digest(path):
    readable(path, "digest")
    digest = {"masters": {}, "cell_tiles": {}, "layers": {}, "layer_tiles": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            try:
                if key in ("format", "tile_um", "design", "gds_top") and len(words) == 2:
                    digest[key] = words[1]
                elif key in ("die", "cells"):
                    digest[key] = " ".join(words[1:])
                elif key == "layers":
                    digest["layer_list"] = words[1:]
                elif key == "master" and len(words) == 3:
                    digest["masters"][words[1]] = int(words[2])
                elif key == "cell_tile" and len(words) == 5:
                    digest["cell_tiles"][(int(words[1]), int(words[2]))] = (int(words[3]), words[4])
                elif key == "layer" and len(words) == 5:
                    digest["layers"][words[1]] = (words[2], int(words[3]), words[4])
                elif key == "layer_tile" and len(words) == 6:
                    digest["layer_tiles"][(words[1], int(words[2]), int(words[3]))] = (int(words[4]), words[5])
                else:
                    raise ValueError
            except ValueError:
                raise DigestError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    for key in ("format", "tile_um", "design", "die", "cells", "gds_top", "layer_list"):
        if key not in digest:
            raise DigestError(f"{path} has no {key.replace('layer_list', 'layers')} line")
    if sorted(digest["layer_list"]) != sorted(digest["layers"]):
        raise DigestError(f"{path}: the layers line does not list the layer lines")
    if not digest["tile_um"].isdigit() or int(digest["tile_um"]) < 1:
        raise DigestError(f"{path}: the tile size {digest['tile_um']} is not a whole number of um")
    if digest["format"] != str(FORMAT):
        raise DigestError(f"{path} is of format {digest['format']}, and this script reads format {FORMAT}")
    return digest


def tile_faults(what, committed, rebuilt, tile_um):
    faults = []
    for tile in sorted(set(committed) | set(rebuilt)):
        if committed.get(tile) != rebuilt.get(tile):
            before, after = committed.get(tile, (0, "-"))[0], rebuilt.get(tile, (0, "-"))[0]
            faults.append(f"{what} differ in {tile_name(tile, tile_um)}: {before} committed, {after} rebuilt")
    if len(faults) > TILES_SHOWN:
        faults = faults[:TILES_SHOWN] + [f"{what} differ in {len(faults) - TILES_SHOWN} more tiles"]
    return faults


def compare(committed, rebuilt, tile_um, with_layers):
    faults = []
    for key in ("design", "die"):
        if committed[key] != rebuilt[key]:
            faults.append(f"the {key} differs: {committed[key]} committed, {rebuilt[key]} rebuilt")

    # Cells
    if committed["cells"] != rebuilt["cells"]:
        faults.append(f"the cell listing differs: {committed['cells']} committed, {rebuilt['cells']} rebuilt "
                      f"(cells and SHA-256)")
    for master in sorted(set(committed["masters"]) | set(rebuilt["masters"])):
        before, after = committed["masters"].get(master, 0), rebuilt["masters"].get(master, 0)
        if before != after:
            faults.append(f"master {master}: {before} committed, {after} rebuilt")
    faults += tile_faults("cells", committed["cell_tiles"], rebuilt["cell_tiles"], tile_um)
    if not with_layers:
        return faults

    # Front-end layers
    if committed.get("gds_top") != rebuilt.get("gds_top"):
        faults.append(f"the GDS top cell differs: {committed.get('gds_top')} committed, "
                      f"{rebuilt.get('gds_top')} rebuilt")
    for name in sorted(set(committed["layers"]) | set(rebuilt["layers"])):
        if name not in rebuilt["layers"]:
            faults.append(f"layer {name} ({committed['layers'][name][0]}) is missing from the rebuilt GDS")
            continue
        if name not in committed["layers"]:
            faults.append(f"layer {name} ({rebuilt['layers'][name][0]}) is new in the rebuilt GDS")
            continue
        before, after = committed["layers"][name], rebuilt["layers"][name]
        if before != after:
            faults.append(f"layer {name} ({after[0]}) differs: {before[1]} polygons committed, "
                          f"{after[1]} rebuilt")
            faults += tile_faults(f"layer {name} polygons",
                                  {key[1:]: value for key, value in committed["layer_tiles"].items()
                                   if key[0] == name},
                                  {key[1:]: value for key, value in rebuilt["layer_tiles"].items()
                                   if key[0] == name}, tile_um)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
    parser.add_argument("--gds", help="sealed and filled GDS; only with --compare may it be left out")
    parser.add_argument("--output", help="digest to write")
    parser.add_argument("--compare", metavar="COMMITTED_DIGEST", help="digest that the layout must match")
    parser.add_argument("--layers", help="the kit's layer properties (sg13g2.lyp)")
    parser.add_argument("--tile", type=int, default=TILE_UM, help="tile size in um, unless --compare gives it")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.output and not args.compare:
        parser.error("give --output, --compare or both")
    if not args.gds and not args.compare:
        parser.error("a digest is written from a DEF and a GDS")
    if args.tile < 1:
        parser.error("the tile size must be 1 um or more")
    start = time.monotonic()

    # Read the committed digest first, for its tile size
    committed = None
    tile_um = args.tile
    if args.compare:
        committed = read_digest(args.compare)
        tile_um = int(committed["tile_um"])

    layers_path = args.layers
    if args.gds and not layers_path:
        if not os.environ.get("PDK_ROOT"):
            raise DigestError("PDK_ROOT is not set, and no --layers was given")
        layers_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                   "sg13g2.lyp")
    layer_names = kit_layers(layers_path) if args.gds else None

    print(f"base digest: reading {args.def_file}", flush=True)
    cells = read_def(args.def_file, tile_um)
    print(f"base digest: {cells['cells'].split()[0]} placed cells of {len(cells['masters'])} masters "
          f"in {len(cells['cell_tiles'])} tiles of {tile_um} um", flush=True)

    layout = None
    if args.gds:
        print(f"base digest: reading {args.gds}", flush=True)
        layout = read_gds(args.gds, layer_names, max(1, args.threads), tile_um)
        if layout["top"] != cells["design"]:
            raise DigestError(f"the GDS top cell {layout['top']} is not the DEF's design {cells['design']}")

    if args.output:
        if layout is None:
            raise DigestError("a digest is written from a DEF and a GDS")
        write_digest(args.output, cells, layout, f"{args.def_file} and {args.gds}", tile_um)
        print(f"base digest: wrote {args.output}")

    if committed is not None:
        rebuilt = dict(cells)
        rebuilt["layers"], rebuilt["layer_tiles"] = {}, {}
        if layout is not None:
            rebuilt["gds_top"] = layout["top"]
            for name, layer in layout["layers"].items():
                source, count, whole = layer["summary"].split()
                rebuilt["layers"][name] = (source, int(count), whole)
                for tile, value in layer["tiles"].items():
                    rebuilt["layer_tiles"][(name, *tile)] = value
        faults = compare(committed, rebuilt, tile_um, layout is not None)
        for fault in faults:
            print(f"base digest: FAIL {fault}")
        if faults:
            print(f"base digest: FAIL {len(faults)} differences from {args.compare}")
            return 1
        if layout is None:
            print(f"base digest: the cells match {args.compare}; the front-end layers were not compared, "
                  f"because no GDS was given")
        else:
            print(f"base digest: the cells and {len(rebuilt['layers'])} front-end layers match {args.compare}")
    print(f"base digest: done in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DigestError as error:
        print(f"base digest: FAIL {error}")
        sys.exit(1)
