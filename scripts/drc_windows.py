#!/usr/bin/env python3
"""Run the kit's DRC decks on windows cut from the layout's GDS round its pads.

Sign-off's DRC takes the kit's pads as black boxes: it compares their pins and
checks spacing and shorts to their metal (signoff help, decks: Macros and
pads). A shape of the layout that lies inside a pad cell and meets the cell's
own shapes is therefore judged by this check alone. It cuts windows that tile
the band from the die edge to past the pads' inner edge (pads, bond pads, the
seal ring, the supply ring and the pad stubs) out of the streamed GDS, runs
the kit's main deck and its extra rules on each in flat mode, without the
density rules, which need the whole die, and fails on any marker in a window's
judged area.

Markers are kept apart, noted and not counted, in four cases only:
- at a window's cut edge: a marker that does not reach the judged area, which
  lies a border inside the window, and which the next window judges (a window
  is widened until it cuts no pad or bond pad, whose rules see the whole pad);
- Seal.n, the closure of the seal ring's Passiv ring, which every window cuts
  and sign-off judges on the whole die;
- Pad.fR_*, Pad.kR and Pad.d1R within 12 um of a bond pad: the kit's bond pad
  against its I/O cell (sign-off notes Pad.fR the same way) and the TopVia2
  cuts that the kit's bond pad cell holds under its own opening;
- metal1_pin_Offgrid wholly inside one of the kit's SRAMs, whose layout has
  Metal1 pin shapes off the 5 nm grid; the layout draws no Metal1 pin of its
  own.
A window whose deck run does not finish, or whose results or log lack the main
deck or the extra rules, fails the check.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

PAD_CELL = re.compile(r"^sg13g2_IOPad")
BOND_PAD_CELL = re.compile(r"^bondpad")
SEAL_RULES = {"Seal.n"}
BOND_PAD_RULES = re.compile(r"^Pad\.(fR_.*|kR|d1R)$")
BOND_PAD_REACH = 12.0
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
MACRO_RULES = {"metal1_pin_Offgrid"}
EXAMPLES = 4


def judged_boxes(die, pad_depth, depth, tile):
    """Boxes that tile the band round the die, south and north first."""
    band = pad_depth + depth
    boxes = []
    for y0, y1 in ((die.bottom, die.bottom + band), (die.top - band, die.top)):
        count = math.ceil(die.width() / tile)
        step = die.width() / count
        for index in range(count):
            boxes.append(db.DBox(die.left + index * step, y0, die.left + (index + 1) * step, y1))
    height = die.height() - 2 * band
    count = max(1, math.ceil(height / tile))
    step = height / count
    for x0, x1 in ((die.left, die.left + band), (die.right - band, die.right)):
        for index in range(count):
            y0 = die.bottom + band + index * step
            boxes.append(db.DBox(x0, y0, x1, y0 + step))
    return boxes


def inner_reach(die, box):
    """How far in from its own edge of the die a pad reaches."""
    gaps = {"left": box.left - die.left, "right": die.right - box.right,
            "bottom": box.bottom - die.bottom, "top": die.top - box.top}
    side = min(gaps, key=gaps.get)
    return {"left": box.right - die.left, "right": die.right - box.left,
            "bottom": box.top - die.bottom, "top": die.top - box.bottom}[side]


def whole_pads(window, pad_boxes, border):
    """Widen a window until it cuts no pad or bond pad, whose rules see the whole pad."""
    while True:
        wider = db.DBox(window)
        for box in pad_boxes:
            if box.overlaps(window) and not (window.contains(box.p1) and window.contains(box.p2)):
                wider = wider + box.enlarged(border, border)
        if wider == window:
            return window
        window = wider


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def run_window(args, index, judged, window_gds, top_name, bond_boxes, macro_boxes):
    """Run the decks on one window and sort its markers."""
    run_dir = os.path.join(args.out, f"w{index:02d}")
    log = os.path.join(args.out, f"w{index:02d}.log")
    command = [args.python, os.path.join(args.deck_dir, "run_drc.py"), f"--path={window_gds}",
               f"--topcell={top_name}", f"--run_dir={run_dir}", f"--mp={args.mp}", "--no_density",
               "--run_mode=flat"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        return {"index": index, "error": f"the deck run did not finish in {args.timeout} s"}
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    errors = []
    if "Total DRC Run time" not in text:
        errors.append("the log has no end of the run")
    if "KLayout DRC run for maximum ruleSet completed" not in text:
        errors.append("the log shows no finished run of the extra rules")
    if not re.search(r"KLayout DRC run for tables '.*' completed", text):
        errors.append("the log shows no finished table of the main deck")
    results = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")] if os.path.isdir(run_dir) else []
    if len(results) != 1:
        errors.append(f"expected one merged results file, found {len(results)}")
    if errors:
        return {"index": index, "error": "; ".join(errors)}

    report = rdb.ReportDatabase("")
    report.load(os.path.join(run_dir, results[0]))
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    counted, noted, edge = {}, {}, 0
    for item in report.each_item():
        rule = names.get(item.category_id(), "?")
        for value in item.each_value():
            box = marker_box(value)
            if box is None:
                return {"index": index, "error": f"a marker of {rule} has no shape: {value.to_s()[:80]}"}
            if not box.overlaps(judged) and not judged.contains(box.center()):
                edge += 1
                continue
            if rule in SEAL_RULES:
                noted.setdefault(rule, []).append(box)
            elif BOND_PAD_RULES.match(rule) and any(bond.enlarged(BOND_PAD_REACH, BOND_PAD_REACH).contains(box.p1)
                                                    and bond.enlarged(BOND_PAD_REACH, BOND_PAD_REACH).contains(box.p2)
                                                    for bond in bond_boxes):
                noted.setdefault(rule, []).append(box)
            elif rule in MACRO_RULES and any(macro.contains(box.p1) and macro.contains(box.p2)
                                             for macro in macro_boxes):
                noted.setdefault(rule, []).append(box)
            else:
                counted.setdefault(rule, []).append(box)
    return {"index": index, "counted": counted, "noted": noted, "edge": edge, "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the windows, logs and the report")
    parser.add_argument("--deck-dir", required=True, help="the kit's KLayout DRC folder, with run_drc.py")
    parser.add_argument("--python", default=sys.executable, help="interpreter with the klayout module")
    parser.add_argument("--depth", type=float, default=60.0, help="um past the pads' inner edge")
    parser.add_argument("--tile", type=float, default=420.0, help="longest judged length along an edge, um")
    parser.add_argument("--border", type=float, default=5.0, help="um of each window outside its judged area")
    parser.add_argument("--jobs", type=int, default=3, help="windows run side by side")
    parser.add_argument("--mp", type=int, default=4, help="parts of the deck per window")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one window")
    parser.add_argument("--only", help="x0,y0,x1,y1: run the windows that meet this box alone")
    parser.add_argument("--around", help="cells (a regular expression): one window round each of their "
                        "instances in the top cell, --depth um wider, instead of the band round the die")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"drc windows: FAIL no GDS {args.gds}")
    if not os.path.isfile(os.path.join(args.deck_dir, "run_drc.py")):
        sys.exit(f"drc windows: FAIL no run_drc.py in {args.deck_dir}")
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if re.match(r"^w\d\d(\.log|\.gds)?$", name):
            subprocess.run(["rm", "-rf", os.path.join(args.out, name)], check=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"drc windows: FAIL no cell {args.top} in {args.gds}")
    die = top.dbbox()
    pads, bond_boxes, macro_boxes = [], [], []
    for inst in top.each_inst():
        if PAD_CELL.match(inst.cell.name):
            pads.append(inst.dbbox())
        elif BOND_PAD_CELL.match(inst.cell.name):
            bond_boxes.append(inst.dbbox())
        elif MACRO_CELL.match(inst.cell.name):
            macro_boxes.append(inst.dbbox())
    if not pads:
        sys.exit(f"drc windows: FAIL no pad cells (sg13g2_IOPad*) in {args.top}")
    pad_depth = max(inner_reach(die, box) for box in pads)
    if args.around:
        boxes = [inst.dbbox().enlarged(args.depth, args.depth) for inst in top.each_inst()
                 if re.match(args.around, inst.cell.name)]
        if not boxes:
            sys.exit(f"drc windows: FAIL no instance of {args.around} in {args.top}")
    else:
        boxes = judged_boxes(die, pad_depth, args.depth, args.tile)
    if args.only:
        x0, y0, x1, y1 = map(float, args.only.split(","))
        only = db.DBox(x0, y0, x1, y1)
        boxes_run = [(index, box) for index, box in enumerate(boxes) if box.overlaps(only)]
    else:
        boxes_run = list(enumerate(boxes))
    print(f"drc windows: die {die}, pads reach {pad_depth:.1f} um in, {len(boxes)} windows"
          + (f" round {args.around}" if args.around else "") + ", "
          f"{len(boxes_run)} run, {args.jobs} side by side with {args.mp} parts each", flush=True)

    jobs = []
    for index, judged in boxes_run:
        window = whole_pads(judged.enlarged(args.border, args.border), pads + bond_boxes, args.border)
        clip = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        top_name = f"{args.top}_w{index:02d}"
        layout.cell(clip).name = top_name
        path = os.path.join(args.out, f"w{index:02d}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(path, options)
        layout.prune_cell(clip, -1)
        jobs.append((index, judged, path, top_name))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_window, args, index, judged, path, name, bond_boxes, macro_boxes)
                   for index, judged, path, name in jobs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            if "error" in result:
                print(f"drc windows: window {result['index']:02d} FAIL {result['error']}", flush=True)
            else:
                print(f"drc windows: window {result['index']:02d} {sum(map(len, result['counted'].values()))} "
                      f"markers, {sum(map(len, result['noted'].values()))} noted, {result['edge']} at cut edges, "
                      f"{result['seconds']:.0f} s", flush=True)
    results.sort(key=lambda result: result["index"])

    lines = [f"# Kit DRC decks (main and extra rules, flat, no density) on windows of {args.gds}",
             "# written by scripts/drc_windows.py; judged: "
             + (f"each instance of {args.around} and {args.depth:.1f} um round it" if args.around
                else f"the band {pad_depth:.1f} + {args.depth:.1f} um from the die edge"),
             "window  judged area (um)                          markers  noted  at cut edges"]
    counted_rules, noted_rules, failed = {}, {}, []
    for result in results:
        judged = boxes[result["index"]]
        area = f"({judged.left:.1f}, {judged.bottom:.1f}) - ({judged.right:.1f}, {judged.top:.1f})"
        if "error" in result:
            failed.append(result["index"])
            lines.append(f"w{result['index']:02d}     {area:<42}FAIL: {result['error']}")
            continue
        lines.append(f"w{result['index']:02d}     {area:<42}{sum(map(len, result['counted'].values())):>7}  "
                     f"{sum(map(len, result['noted'].values())):>5}  {result['edge']:>12}")
        for source, target in ((result["counted"], counted_rules), (result["noted"], noted_rules)):
            for rule, markers in source.items():
                target.setdefault(rule, []).extend(markers)
    lines.append("")
    lines.append("counted markers by rule (the deck may stop listing a rule after some hundreds):")
    for rule, markers in sorted(counted_rules.items()):
        places = "; ".join(f"({box.center().x:.2f}, {box.center().y:.2f})" for box in markers[:EXAMPLES])
        lines.append(f"  {rule}: {len(markers)} at {places}")
    if not counted_rules:
        lines.append("  none")
    lines.append("noted, not counted (Seal.n: the whole ring; Pad.*: the kit's bond pad; "
                 "metal1_pin_Offgrid: inside the kit's SRAMs):")
    for rule, markers in sorted(noted_rules.items()):
        lines.append(f"  {rule}: {len(markers)}")
    report = os.path.join(args.out, "drc_windows.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))

    total = sum(map(len, counted_rules.values()))
    if failed or total:
        print(f"drc windows: FAIL {total} markers of {len(counted_rules)} rules in {len(results)} windows"
              + (f", {len(failed)} windows did not run" if failed else "") + f" ({report})")
        sys.exit(1)
    print(f"drc windows: PASS {len(results)} windows, no marker in a judged area ({report})")


if __name__ == "__main__":
    main()
