#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import os
import re
import sys

# Orientations whose bottom-edge pins face down or up
FACING_DOWN = {"N", "FN"}
FACING_UP = {"FS", "S"}

SIGNAL_LAYERS = "Metal2-Metal5"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Spare cells are placed after global placement with every input tied off, so
# their scan flops are never stitched and never see scan_en. The scan checks
# leave out exactly the instances of this name pattern.
SPARE_CELLS = "spare_*"


class Faults:
    def __init__(self):
        self.items = []

    def check(self, condition, group, message):
        if not condition:
            self.items.append((group, message))
        return condition


def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    text = open(path).read()
    settings = {}
    position = 0
    statement = re.compile(r"^set\s+(\S+)\s+", re.MULTILINE)
    while True:
        match = statement.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[name] = expand(value, settings)
    return settings


def expand(value, settings):
    value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ.get(match.group(1), ""), value)
    return re.sub(r"\$(\w+)", lambda match: settings.get(match.group(1), match.group(0)), value)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "rows": [], "blockages": [], "special": [], "routed_layers": set(),
              "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][name.replace("\\", "")] = (master, location)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if blockages:
        for match in re.finditer(r"-\s+(LAYER (\S+)|PLACEMENT)([^;]*);", blockages.group(1)):
            layer = match.group(2) or "PLACEMENT"
            fill = "+ FILLS" in match.group(3)
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3)):
                design["blockages"].append((layer, fill, tuple(int(value) / units for value in box)))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if special:
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?",
                                 special.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            half = int(width) / units / 2
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 in (None, "*") else int(x1) / units
            y1 = y0 if y1 in (None, "*") else int(y1) / units
            design["special"].append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                                              max(x0, x1) + half, max(y0, y1) + half)))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if nets:
        for match in re.finditer(r"-\s+(\S+)(.*?);\s*$", nets.group(1), re.MULTILINE | re.DOTALL):
            name, body = match.groups()
            pins = [(component.replace("\\", ""), pin) for component, pin in
                    re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
            design["nets"][name.replace("\\", "")] = pins
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
                design["routed_layers"].add(layer)
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other, slack=0.001):
    return (box[0] <= other[0] + slack and box[1] <= other[1] + slack
            and box[2] >= other[2] - slack and box[3] >= other[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--routed", action="store_true", help="measure the utilization of a routed DEF alone")
    parser.add_argument("--tolerance", type=float, help="utilization tolerance, a fraction")
    parser.add_argument("--signoff-report", help="sign-off's report.json, for its own utilization figure")
    args = parser.parse_args()
    if not args.routed and not args.chains:
        parser.error("--chains is needed unless --routed is given")
    faults = Faults()

    print(f"check floorplan: reading {args.settings}")
    settings = read_settings(args.settings)
    platform = settings["platform_dir"]
    memories = settings["memory_cells"].split()
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/sg13g2_io.lef",
            f"{platform}/lef/bondpad_70x70.lef"] + [f"{settings['sram_dir']}/lef/{memory}.lef" for memory in memories]
    sizes, classes = read_lef_sizes(lefs)
    print(f"check floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    faults.check(not unknown, "netlist", f"masters without a LEF size: {' '.join(unknown[:5])}")

    # Core box from the rows
    faults.check(design["rows"], "utilization", "the DEF has no rows")
    if not design["rows"]:
        return report(faults)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + sizes.get("sg13g2_inv_1", (0, 3.78))[1])
    keepout_size = float(settings["keepout_size"])
    keepout = (core[2] - keepout_size, core[1], core[2], core[1] + keepout_size)
    print(f"check floorplan: core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
          f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")

    def box_of(name):
        master, location = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    if args.routed:
        routed_utilization(args, settings, design, sizes, classes, core, keepout, faults)
        return report(faults, "the routed layout meets the utilization target")

    # Utilization of cells and macros over the core less the keep-out
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, location) in components.items():
        kind = classes.get(master, "")
        width, height = sizes.get(master, (0.0, 0.0))
        if kind == "BLOCK":
            macro_area += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cell_area += width * height
    area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_size ** 2
    utilization = (cell_area + macro_area) / area
    target = float(settings["target_utilization"])
    tolerance = args.tolerance if args.tolerance is not None else float(settings["utilization_tolerance"])
    print(f"check floorplan: utilization {100 * utilization:.1f} % (cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2), target {100 * target:.1f} +/- {100 * tolerance:.1f} %")
    faults.check(abs(utilization - target) <= tolerance, "utilization",
                 f"utilization {100 * utilization:.1f} % is outside {100 * target:.1f} +/- {100 * tolerance:.1f} %")

    # Keep-out empty on every layer, and blocked for cells, wires and fill
    for name, (master, location) in components.items():
        if location and faults.check(not overlaps(box_of(name), keepout), "keep-out",
                                     f"keep-out holds {name} ({master})") is False:
            pass
    for layer, box in design["special"]:
        faults.check(not overlaps(box, keepout), "keep-out",
                     f"keep-out holds a supply shape on {layer} at ({box[0]:.2f}, {box[1]:.2f})")
    for layer in ["PLACEMENT"] + ROUTING_LAYERS:
        blocked = any(kind == layer and not fill and covers(box, keepout) for kind, fill, box in design["blockages"])
        faults.check(blocked, "keep-out", f"keep-out has no {layer.lower()} blockage")
    for layer in ROUTING_LAYERS:
        blocked = any(kind == layer and fill and covers(box, keepout) for kind, fill, box in design["blockages"])
        faults.check(blocked, "keep-out", f"keep-out has no fill blockage on {layer}")

    # Pads on their edges in the planned order
    die = design["die"]
    pads = {name: value for name, value in components.items() if classes.get(value[0], "").startswith("PAD")
            and value[0].startswith("sg13g2_IOPad")}
    for edge in ("north", "east", "south", "west"):
        order = settings.get(f"pad_order({edge})", "").split()
        faults.check(order, "pads", f"no pad order for the {edge} edge")
        positions = []
        for pattern in order:
            found = [name for name in pads if fnmatch.fnmatchcase(name, pattern.replace("?", "[[]]").replace("[[]]", "?"))]
            if not faults.check(len(found) == 1, "pads", f"{edge} pad slot {pattern} matches {len(found)} pads"):
                continue
            box = box_of(found[0])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                         "south": centre[1] - die[1], "north": die[3] - centre[1]}
            nearest = min(distances, key=distances.get)
            faults.check(nearest == edge, "pads", f"{found[0]} lies on the {nearest} edge, planned {edge}")
            positions.append(centre[0] if edge in ("north", "south") else -centre[1])
        faults.check(positions == sorted(positions), "pads", f"{edge} pads are out of the planned order")
    print(f"check floorplan: {len(pads)} pads checked against their edges")

    # Macros inside the core, apart by two halos, with their pins facing their logic
    halo = float(settings["macro_halo"])
    lane_channel = float(settings["lane_channel"])

    def memories_of(cell):
        found = {}
        for name, (master, location) in components.items():
            index = re.search(r"g_\w+\[(\d+)\]", name)
            if master == cell and index:
                found[int(index.group(1))] = name
        return found

    memberships = memories_of(settings["membership_cell"])
    banks = memories_of(settings["bank_cell"])
    faults.check(sorted(memberships) == [0, 1, 2], "macros", f"membership memories found: {sorted(memberships)}")
    faults.check(sorted(banks) == list(range(8)), "macros", f"bank memories found: {sorted(banks)}")
    macros = list(memberships.values()) + list(banks.values())
    for name in macros:
        box = box_of(name)
        faults.check(covers(core, box), "macros", f"{name} lies outside the core")
        for other in macros:
            if other <= name:
                continue
            gap = max(box_of(other)[0] - box[2], box[0] - box_of(other)[2],
                      box_of(other)[1] - box[3], box[1] - box_of(other)[3])
            faults.check(gap >= 2 * halo - 0.01, "macros", f"{name} and {other} are {gap:.1f} um apart, under two halos")

    def orient(name):
        return components[name][1][2]

    for pair in range(4):
        upper, lower = banks.get(2 * pair), banks.get(2 * pair + 1)
        if upper is None or lower is None:
            continue
        faults.check(orient(upper) in FACING_DOWN, "macros",
                     f"orientation: bank {2 * pair} is {orient(upper)}, its pins must face down into the lane channel")
        faults.check(orient(lower) in FACING_UP, "macros",
                     f"orientation: bank {2 * pair + 1} is {orient(lower)}, its pins must face up into the lane channel")
        channel = box_of(upper)[1] - box_of(lower)[3]
        faults.check(abs(channel - lane_channel) <= 1.0, "macros",
                     f"lane channel of banks {2 * pair} and {2 * pair + 1} is {channel:.1f} um, planned {lane_channel:.0f}")
    for index, facing, where in ((0, FACING_DOWN, "down"), (1, FACING_DOWN, "down"), (2, FACING_UP, "up")):
        if index in memberships:
            faults.check(orient(memberships[index]) in facing, "macros",
                         f"orientation: membership memory {index} is {orient(memberships[index])}, its pins must face {where}")
    print(f"check floorplan: {len(macros)} macros checked")

    # Scan chains of balanced length, stitched from scan_in to scan_out
    chains = {}
    try:
        lines = open(args.chains).read().splitlines()
    except OSError as error:
        faults.check(False, "scan", f"cannot read {args.chains}: {error}")
        lines = []
    for line in lines:
        words = line.split()
        if len(words) < 4 or words[0] != "chain" or words[2] not in ("flop", "lockup"):
            faults.check(False, "scan", f"unparsed chain line: {line}")
            continue
        chains.setdefault(int(words[1]), []).append((words[2], words[3], words[4:]))
    count = int(settings["scan_chains"])
    faults.check(sorted(chains) == list(range(count)), "scan", f"chains found: {sorted(chains)}, planned {count}")
    lengths = [sum(1 for kind, _, _ in chains[chain] if kind == "flop") for chain in sorted(chains)]
    if lengths:
        faults.check(max(lengths) - min(lengths) <= 1, "scan", f"unbalanced chains: lengths {lengths}")
    scan_masters = set(settings["scan_cells"].split()[1::2])
    scan_flops = {name for name, (master, _) in components.items() if master in scan_masters}
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE_CELLS)}
    scan_flops -= spare_flops
    print(f"check floorplan: spare flops ({SPARE_CELLS}) left out of the scan checks: {len(spare_flops)}")
    stitched = [name for chain in chains.values() for kind, name, _ in chain if kind == "flop"]
    left_out = sorted(scan_flops - set(stitched))
    faults.check(set(stitched) == scan_flops and len(stitched) == len(scan_flops), "scan",
                 f"{len(scan_flops)} scan flops placed, {len(stitched)} stitched, {len(left_out)} left out"
                 + (f" ({' '.join(left_out[:5])})" if left_out else ""))

    # Follow each scan input back through the buffers and inverter pairs that repair put on the chain
    pin_net = {}
    repeater = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
            master = components.get(component, ("",))[0]
            if (pin, master.rsplit("_", 1)[0]) in (("X", "sg13g2_buf"), ("Y", "sg13g2_inv")):
                repeater[net] = (component, pin == "Y")

    def source_net(net):
        inverted = False
        for _ in range(64):
            if net not in repeater:
                return net if not inverted else None
            component, inverting = repeater[net]
            inverted ^= inverting
            net = pin_net.get((component, "A"))
        return None
    first_stage = settings["synchronizer_first_stage"]
    in_pads = settings["scan_in_pads"].split()
    out_pads = settings["scan_out_pads"].split()
    for chain in sorted(chains):
        members = chains[chain]
        flops = [name for kind, name, _ in members if kind == "flop"]
        if flops:
            faults.check(not fnmatch.fnmatchcase(flops[-1], first_stage.replace("[", "[[]")), "scan",
                         f"chain {chain} ends on a synchronizer's first stage, {flops[-1]}")
        domains = [words[0] if words else "" for kind, _, words in members if kind == "flop"]
        changes = sum(1 for before, after in zip(domains, domains[1:]) if before != after)
        lockups = sum(1 for kind, _, _ in members if kind == "lockup")
        faults.check(changes == lockups, "scan",
                     f"chain {chain} changes clock domain {changes} times with {lockups} lock-up latches")
        if chain >= len(in_pads) or chain >= len(out_pads):
            continue
        found_in = [name for name in pads if fnmatch.fnmatchcase(name, in_pads[chain])]
        found_out = [name for name in pads if fnmatch.fnmatchcase(name, out_pads[chain])]
        if not (len(found_in) == 1 and len(found_out) == 1):
            faults.check(False, "scan", f"chain {chain} scan pads not found")
            continue
        previous = pin_net.get((found_in[0], "p2c"))
        for kind, name, _ in members:
            scan_input = (name, "SCD") if kind == "flop" else (name, "D")
            faults.check(previous is not None and source_net(pin_net.get(scan_input)) == previous, "scan",
                         f"chain {chain}: {name} is not fed by the element before it")
            previous = pin_net.get((name, "Q"))
        # Pass the gate that holds scan_out at 0 in function
        gate = f"scan_out_gate_{chain}"
        pad_net = source_net(pin_net.get((found_out[0], "c2p")))
        if pad_net is not None and pad_net == pin_net.get((gate, "X")):
            test_mode_pads = [name for name in pads if fnmatch.fnmatchcase(name, settings.get("test_mode_pad", ""))]
            test_mode_net = pin_net.get((test_mode_pads[0], "p2c")) if len(test_mode_pads) == 1 else None
            faults.check(test_mode_net is not None and source_net(pin_net.get((gate, "B"))) == test_mode_net, "scan",
                         f"chain {chain}: {gate} is not gated by test_mode")
            pad_net = source_net(pin_net.get((gate, "A")))
        faults.check(previous is not None and pad_net == previous, "scan",
                     f"chain {chain} does not end at {found_out[0]}")
    print(f"check floorplan: {len(chains)} chains with {lengths} flops checked")

    # Scan enable through a buffer tree within the fanout limit
    enable_pads = [name for name in pads if fnmatch.fnmatchcase(name, settings["scan_enable_pad"])]
    if faults.check(len(enable_pads) == 1, "scan", "scan enable pad not found"):
        loads = {}
        for net, pins in design["nets"].items():
            loads[net] = [(component, pin) for component, pin in pins
                          if (component, pin) != (enable_pads[0], "p2c") and repeater.get(net, (None,))[0] != component]
        limit = int(settings["max_fanout"])
        tree = [(pin_net.get((enable_pads[0], "p2c")), False)]
        reached = set()
        widest = 0
        while tree:
            net, inverted = tree.pop()
            widest = max(widest, len(loads.get(net, [])))
            for component, pin in loads.get(net, []):
                master = components.get(component, ("",))[0]
                if pin == "SCE" and not inverted:
                    reached.add(component)
                elif pin == "A" and master.startswith("sg13g2_buf_"):
                    tree.append((pin_net.get((component, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv_"):
                    tree.append((pin_net.get((component, "Y")), not inverted))
        faults.check(scan_flops <= reached, "scan",
                     f"scan_en reaches {len(scan_flops & reached)} of {len(scan_flops)} scan flops through buffers")
        faults.check(widest <= limit, "scan", f"a net of the scan_en tree drives {widest} pins, over {limit}")
        print(f"check floorplan: scan_en reaches {len(reached)} scan enable pins, at most {widest} on a net")

    # Signal layers
    for name in ("signal_layers", "clock_layers"):
        faults.check(settings.get(name) == SIGNAL_LAYERS, "layers",
                     f"{name} is {settings.get(name)}, planned {SIGNAL_LAYERS}")
    allowed = {"Metal2", "Metal3", "Metal4", "Metal5"}
    stray = design["routed_layers"] - allowed - {"Metal1"}
    faults.check(not stray, "layers", f"signal wires on {' '.join(sorted(stray))}")
    if not design["routed_layers"]:
        print("check floorplan: no signal wires in this DEF yet, so only the settings give the layers")
    return report(faults)


def routed_utilization(args, settings, design, sizes, classes, core, keepout, faults):
    """Cells and SRAMs over the core less the keep-out, on the routed layout."""
    groups = {}
    for name, (master, location) in design["components"].items():
        kind = classes.get(master, "")
        if kind == "BLOCK":
            group = "SRAM"
        elif kind in ("CORE", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW"):
            group = "cells"
        elif kind == "CORE SPACER":
            group = "fillers"
        elif kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or kind.startswith("ENDCAP"):
            group = "taps"
        elif kind.startswith("PAD") or kind == "COVER":
            group = "pad ring"
        else:
            faults.check(False, "utilization", f"{name} ({master}) has LEF class '{kind}', which the check does not sort")
            continue
        faults.check(location is not None, "utilization", f"{name} ({master}) is not placed")
        width, height = sizes.get(master, (0.0, 0.0))
        count, area = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, area + width * height)

    print("check floorplan: components of the routed layout by group")
    for group in ("cells", "SRAM", "fillers", "taps", "pad ring"):
        count, area = groups.get(group, (0, 0.0))
        counted = "counted" if group in ("cells", "SRAM") else "not counted"
        print(f"check floorplan:   {group:9s} {count:7d} instances {area:12.1f} um2  {counted}")

    # Core box from the rows, and the keep-out that the rows leave free
    width, height = core[2] - core[0], core[3] - core[1]
    keepout_size = keepout[2] - keepout[0]
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    rows_in_keepout = sum(1 for x, y, end in design["rows"] if overlaps((x, y, end, y + row_height), keepout))
    faults.check(rows_in_keepout == 0, "utilization", f"{rows_in_keepout} rows reach into the keep-out")
    row_area = sum((end - x) * row_height for x, y, end in design["rows"])
    core_area = width * height
    area = core_area - keepout_size ** 2
    cell_area = groups.get("cells", (0, 0.0))[1]
    sram_area = groups.get("SRAM", (0, 0.0))[1]
    utilization = (cell_area + sram_area) / area
    print(f"check floorplan: core box {width:.2f} x {height:.2f} um = {core_area:.1f} um2, "
          f"keep-out {keepout_size:.1f} x {keepout_size:.1f} um = {keepout_size ** 2:.1f} um2")
    print(f"check floorplan: core less the keep-out {area:.1f} um2, rows cover {row_area:.1f} um2")
    print(f"check floorplan: cells {cell_area:.1f} um2 + SRAM {sram_area:.1f} um2 = {cell_area + sram_area:.1f} um2")
    print(f"check floorplan: utilization over the core box alone {100 * (cell_area + sram_area) / core_area:.2f} %")

    # Sign-off's own figure, over the core box
    if args.signoff_report:
        import json
        figures = json.load(open(args.signoff_report))["checks"]["placement"]["figures"]
        values = {name: figures[name]["value"] for name in
                  ("cell_area_um2", "macro_area_um2", "core_area_um2", "utilisation_pct")}
        print(f"check floorplan: sign-off counts cells {values['cell_area_um2']:.1f} um2, "
              f"SRAM {values['macro_area_um2']:.1f} um2 over the core box {values['core_area_um2']:.1f} um2, "
              f"{values['utilisation_pct']:.2f} %")

    target = float(settings["target_utilization"])
    tolerance = args.tolerance if args.tolerance is not None else float(settings["utilization_tolerance"])
    print(f"check floorplan: utilization {100 * utilization:.2f} % of the core less the keep-out, "
          f"target {100 * target:.1f} +/- {100 * tolerance:.1f} %")
    faults.check(abs(utilization - target) <= tolerance + 1e-9, "utilization",
                 f"utilization {100 * utilization:.2f} % is outside {100 * target:.1f} +/- {100 * tolerance:.1f} %")


def report(faults, verdict="the placed layout meets the floorplan and scan targets"):
    for group, message in faults.items:
        print(f"check floorplan: FAIL {group}: {message}")
    if faults.items:
        print(f"check floorplan: {len(faults.items)} faults")
        return 1
    print(f"check floorplan: {verdict}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        print(f"check floorplan: the settings lack {error}, so the check cannot run")
        sys.exit(2)
    except (OSError, AttributeError, ValueError, TypeError) as error:
        print(f"check floorplan: cannot read the inputs: {error}")
        sys.exit(2)
