#!/usr/bin/env python3
# Spare cell report

import argparse
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z][a-z0-9]*?)(?:_(\d+))?$")

KINDS = ["flop=sg13g2_sdfrbpq_1", "nand2=sg13g2_nand2_1", "nor2=sg13g2_nor2_1", "a21oi=sg13g2_a21oi_1",
         "mux2=sg13g2_mux2_1", "inv=sg13g2_inv_1", "tiehi=sg13g2_tiehi", "tielo=sg13g2_tielo"]
TIE_LEVELS = {"tiehi": "high", "tielo": "low"}

# Flop inputs tied high, the others low
FLOP_KIND = "flop"
FLOP_HIGH_PINS = {"RESET_B"}

# Bucket edge of the distance grid, um
BUCKET = 100.0

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                            "sg13g2_stdcell.lef")


class InputError(Exception):
    pass


def read_lef(path):
    cells = {}
    macro = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
            elif words[0] == "CLASS" and pin is None and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if not cells:
        raise InputError(f"{path} holds no MACRO")
    return cells


def read_def(path):
    """Components and net connections of a DEF, read line by line."""
    design = {"units": None, "components": {}, "nets": {}, "declared": {}}
    components = design["components"]
    nets = design["nets"]
    section = None
    statement = []
    net = None
    in_header = False
    in_statement = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    def fault(number, text):
        raise InputError(f"{path} line {number}: cannot parse: {text.strip()[:120]}")

    number = 0
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                # Skip the routing lines, the bulk of the file
                if section == "NETS" and in_statement and not in_header:
                    if line.rstrip().endswith(";"):
                        in_statement = False
                    continue

                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        design["units"] = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                        section = words[0]
                        design["declared"][section] = int(words[1])
                    elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                        ended = True
                    elif words[0] in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "FILLS",
                                      "NONDEFAULTRULES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS",
                                      "STYLES", "SLOTS"):
                        section = "SKIP " + words[0]
                    continue

                if section.startswith("SKIP "):
                    if line.startswith("END " + section[5:]):
                        section = None
                    continue

                if section == "COMPONENTS":
                    if not statement:
                        stripped = line.strip()
                        if stripped.startswith("END COMPONENTS"):
                            section = None
                            continue
                        if not stripped or stripped.startswith("#"):
                            continue
                        if not stripped.startswith("- "):
                            fault(number, line)
                    statement.append(line)
                    if not line.rstrip().endswith(";"):
                        continue
                    words = " ".join(statement).split()
                    statement = []
                    if len(words) < 4:
                        fault(number, line)
                    name = words[1].replace("\\", "")
                    location = None
                    status = "UNPLACED"
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                            if words[index + 1] != "(" or words[index + 4] != ")":
                                fault(number, line)
                            status = word
                            location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                            break
                    components[name] = (words[2], status, location)
                    continue

                # Read the connections of each net, up to its first keyword
                if not in_statement:
                    stripped = line.strip()
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    if not stripped or stripped.startswith("#"):
                        continue
                    if not stripped.startswith("- "):
                        fault(number, line)
                    words = stripped.split()
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                    in_statement = True
                    in_header = True
                else:
                    words = line.split()
                index = 0
                while index < len(words) and in_header:
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            fault(number, line)
                        nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                        index += 4
                    elif word.startswith("+") or word == ";":
                        in_header = False
                    else:
                        fault(number, line)
                if line.rstrip().endswith(";"):
                    in_statement = False
                    in_header = False
        except (IndexError, ValueError) as error:
            raise InputError(f"{path} line {number}: cannot parse ({error})")

    if design["units"] is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in design["declared"]:
            raise InputError(f"{path} has no {name} section")
        if found != design["declared"][name]:
            raise InputError(f"{path} declares {design['declared'][name]} {name.lower()} and holds {found}")
    if section is not None or statement or in_statement or not ended:
        raise InputError(f"{path} is cut short")
    return design


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return [line.split("#")[0].strip() for line in lines if line.split("#")[0].strip()]


def centre(design, cells, name):
    master, _, (x, y, orient) = design["components"][name]
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x / units + width / 2, y / units + height / 2)


def farthest(cells, spares, size, limit):
    """Largest distance from a cell to its nearest spare, and the count of cells beyond limit."""
    buckets = {}
    for x, y, name in cells:
        buckets.setdefault((int(x // size), int(y // size)), []).append((x, y, name))
    worst = (-1.0, None, None)
    beyond = 0
    for (column, row), members in buckets.items():
        left, bottom = column * size, row * size
        right, top = left + size, bottom + size

        # Keep the spares that can be nearest to some point of the bucket
        bounds = []
        for spare_x, spare_y, spare in spares:
            near_x = max(left - spare_x, 0.0, spare_x - right)
            near_y = max(bottom - spare_y, 0.0, spare_y - top)
            far_x = max(abs(spare_x - left), abs(spare_x - right))
            far_y = max(abs(spare_y - bottom), abs(spare_y - top))
            bounds.append((near_x ** 2 + near_y ** 2, far_x ** 2 + far_y ** 2, spare_x, spare_y, spare))
        reach = min(bound[1] for bound in bounds)
        candidates = [(spare_x, spare_y, spare) for near, _, spare_x, spare_y, spare in bounds if near <= reach]

        for x, y, name in members:
            best, found = min(((spare_x - x) ** 2 + (spare_y - y) ** 2, spare)
                              for spare_x, spare_y, spare in candidates)
            if best > worst[0]:
                worst = (best, name, found)
            beyond += best > limit ** 2
    return math.sqrt(worst[0]), worst[1], worst[2], beyond


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", default=PLATFORM_LEF, help="standard cell LEF")
    parser.add_argument("--kinds", nargs="+", default=KINDS, metavar="KIND=MASTER",
                        help="kinds that every group must hold, with their masters")
    parser.add_argument("--used", help="spare instances that an ECO has connected, one a line")
    parser.add_argument("--max-distance", type=float,
                        help="largest distance in um from a standard cell centre to the nearest spare of each kind")
    parser.add_argument("--distance-not-judged", action="store_true",
                        help="after an ECO, report the reach of the free spares without a limit")
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    if args.max_distance is None and not (args.distance_not_judged and args.used):
        parser.error("give --max-distance, or --distance-not-judged with the --used list of an ECO")
    lines = []
    faults = []

    def say(text=""):
        print(f"spare cells: {text}" if text else "", flush=True)
        lines.append(text)

    def finish(status):
        for fault in faults:
            say(f"FAIL {fault}")
        if faults:
            say(f"{len(faults)} faults")
        else:
            say("every group is complete, fixed and tied, and every cell has each kind of spare within reach")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status if status else (1 if faults else 0)

    kinds = {}
    for entry in args.kinds:
        kind, _, master = entry.partition("=")
        if not master:
            parser.error(f"--kinds takes KIND=MASTER, not {entry}")
        kinds[kind] = master

    # Read the inputs
    try:
        say(f"reading {args.lef}")
        cells = read_lef(args.lef)
        say(f"reading {args.def_file}")
        design = read_def(args.def_file)
        used = read_used(args.used) if args.used else []
    except InputError as error:
        faults.append(f"{error}, so the check cannot run")
        return finish(2)
    components = design["components"]
    nets = design["nets"]
    say(f"{len(components)} components and {len(nets)} nets read")

    # Sort the spares into groups by name
    spares = {}
    for name, (master, status, location) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} ({master}) does not follow the name pattern spare_NNN_kind[_k]")
            continue
        spares[name] = (match.group(1), match.group(2))
    if not spares and not faults:
        faults.append(f"no spare cells in {args.def_file} (no component named spare_*)")
        return finish(0)

    groups = {}
    for name, (group, kind) in spares.items():
        groups.setdefault(group, {}).setdefault(kind, []).append(name)
    unknown_kinds = sorted({kind for _, kind in spares.values()} - set(kinds))
    columns = list(kinds) + unknown_kinds
    say(f"{len(spares)} spare cells in {len(groups)} groups")

    # Print the kinds of each group
    say()
    say("group  " + " ".join(f"{kind:>6s}" for kind in columns) + f" {'x um':>8s} {'y um':>8s}")
    totals = dict.fromkeys(columns, 0)
    for group in sorted(groups):
        members = [name for names in groups[group].values() for name in names]
        placed = [centre(design, cells, name) for name in members
                  if components[name][2] and (cells.get(components[name][0]) or {}).get("size")]
        x = sum(point[0] for point in placed) / len(placed) if placed else math.nan
        y = sum(point[1] for point in placed) / len(placed) if placed else math.nan
        counts = [len(groups[group].get(kind, [])) for kind in columns]
        for kind, count in zip(columns, counts):
            totals[kind] += count
        say(f"{group:5s}  " + " ".join(f"{count:6d}" for count in counts) + f" {x:8.1f} {y:8.1f}")
    say("total  " + " ".join(f"{totals[kind]:6d}" for kind in columns))
    say()

    for kind in unknown_kinds:
        holders = sorted(group for group, members in groups.items() if kind in members)
        faults.append(f"kind {kind} (groups {' '.join(holders)}) is not among the expected kinds")
    for group in sorted(groups):
        missing = [kind for kind in kinds if kind not in groups[group]]
        if missing:
            faults.append(f"group {group} lacks {' '.join(missing)}")

    # Check the masters and placement
    for name, (group, kind) in sorted(spares.items()):
        master, status, location = components[name]
        if kind in kinds and master != kinds[kind]:
            faults.append(f"{name} is a {master}, not a {kinds[kind]}")
        if master not in cells or not cells[master]["size"]:
            faults.append(f"{name} has master {master}, which {args.lef} does not hold")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
    fixed = sum(1 for name in spares if components[name][1] == "FIXED")
    say(f"{fixed} of {len(spares)} spare cells are FIXED")

    # Leave out the spares that an ECO has connected
    used_set = set(used)
    for name in used:
        if name not in spares:
            faults.append(f"used spare {name} is not a spare cell of the layout")
    if args.used:
        say(f"{len(used_set & set(spares))} spare cells used by an ECO, left out of the tie and distance checks: "
            f"{' '.join(sorted(used_set & set(spares))) or 'none'}")
    free = {name: value for name, value in spares.items() if name not in used_set}

    # Check the ties of every free spare
    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = components.get(component, ("",))[0]
        return cells.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "")

    tie_nets = {}
    checked_pins = 0
    for name, (group, kind) in sorted(free.items()):
        master = components[name][0]
        if master not in cells:
            continue
        for pin, info in sorted(cells[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            others = [(component, other) for component, other in nets.get(net, []) if (component, other) != (name, pin)]
            if info["direction"] == "OUTPUT" and kind in TIE_LEVELS:
                if net is not None:
                    tie_nets[net] = (name, group, others)
                continue
            if info["direction"] == "OUTPUT":
                if others:
                    more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                    faults.append(f"{name}/{pin} is not left open, net {net} reaches {others[0][0]}/{others[0][1]}{more}")
                continue
            checked_pins += 1
            if net is None:
                faults.append(f"{name}/{pin} is open, not tied")
                continue
            drivers = [(component, other) for component, other in others
                       if direction(component, other) in ("OUTPUT", "INOUT", "PORT")]
            driver = drivers[0][0] if len(drivers) == 1 else None
            tie = spares.get(driver)
            if tie is None or tie[1] not in TIE_LEVELS or tie[0] != group:
                source = " ".join(f"{component}/{other}" for component, other in drivers) or "nothing"
                faults.append(f"{name}/{pin} is on net {net}, driven by {source}, not by a tie cell of group {group}")
                continue
            if kind == FLOP_KIND:
                wanted = "high" if pin in FLOP_HIGH_PINS else "low"
                if TIE_LEVELS[tie[1]] != wanted:
                    faults.append(f"{name}/{pin} is tied {TIE_LEVELS[tie[1]]}, it must be tied {wanted}")

    widest = (0, None)
    for net, (tie, group, loads) in sorted(tie_nets.items()):
        if len(loads) > args.max_tie_loads:
            faults.append(f"tie net {net} of {tie} has {len(loads)} loads, over {args.max_tie_loads}")
        widest = max(widest, (len(loads), net), key=lambda item: item[0])
        strangers = [f"{component}/{pin}" for component, pin in loads if component not in spares]
        if strangers:
            faults.append(f"{tie} also ties pins outside the spare groups: {' '.join(strangers[:3])}")
    say(f"{checked_pins} input pins of {len(free)} free spare cells checked, on {len(tie_nets)} tie nets "
        f"of at most {widest[0]} loads ({widest[1] or 'none'})")

    # Measure the distance from every standard cell to the nearest free spare of each kind
    standard = []
    unplaced = []
    other = 0
    for name, (master, status, location) in components.items():
        if name in spares:
            continue
        cell = cells.get(master)
        if cell is None or cell["class"] == "CORE SPACER":
            other += cell is None
            continue
        if location is None:
            unplaced.append(name)
            continue
        standard.append((*centre(design, cells, name), name))
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
    say(f"{len(standard)} standard cells measured, fillers and {other} pad, SRAM and other components left out")
    if not standard:
        faults.append("no placed standard cell to measure")
        return finish(0)

    say()
    say(f"{'kind':6s} {'free':>5s} {'beyond':>6s} {'farthest cell':60s} {'um':>7s}  nearest spare")
    for kind in kinds:
        points = [(*centre(design, cells, name), name) for name, (group, spare_kind) in free.items()
                  if spare_kind == kind and components[name][2] and components[name][0] in cells]
        if not points:
            say(f"{kind:6s} {0:5d} {'-':>6s} {'-':60s} {'-':>7s}")
            faults.append(f"no free placed spare of kind {kind}")
            continue
        limit = args.max_distance if args.max_distance is not None else float("inf")
        distance, cell, spare, beyond = farthest(standard, points, BUCKET, limit)
        say(f"{kind:6s} {len(points):5d} {beyond:6d} {cell:60s} {distance:7.1f}  {spare}")
        if distance > limit:
            faults.append(f"{cell} is {distance:.1f} um from the nearest free {kind} spare ({spare}), "
                          f"over {args.max_distance:g} um, and {beyond} cells in all are beyond it")
    say()
    if args.max_distance is None:
        say("note: the reach of the free spares after the ECO is reported, not judged, since the used spares "
            "no longer count")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
