#!/usr/bin/env python3
"""Picture of an ECO register's scan stitch."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from congestion_map import read_sizes

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
OUTPUT_PINS = {"Q", "Q_N"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_ABOVE = dict(zip(METALS, METALS[1:]))

# Display layers, bottom first: (fill, frame)
STYLE = {
    "cell": (0xdce3f0, 0xa9b6cf),
    "spare": (0xfde6c4, 0xf08c00),
    "used": (0xf6b3ab, 0xdc0000),
    "neighbour": (0xb5dfae, 0x2e8b2e),
    "register": (0xc9a6e8, 0x7a2fb5),
    "eco": (0xb0b0b0, 0xb0b0b0),
    "scan_enable": (0xe08a00, 0xe08a00),
    "scan_in": (0x1f4fd6, 0x1f4fd6),
    "scan_out": (0xd4007a, 0xd4007a),
    "frame": (None, 0x505050),
    "text": (None, 0x000000),
}
STITCH = ("scan_in", "scan_out", "scan_enable")
ROLE = {"scan_in": "scan in", "scan_out": "scan out", "scan_enable": "scan enable"}


def fail(message):
    sys.exit(f"stitch picture: FAIL {message}")


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def find_neighbours(path, register):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 4 or fields[0] != "chain" or fields[2] not in ("flop", "lockup"):
                fail(f"cannot read line {number} of {path}: {line.strip()}")
            chains.setdefault(fields[1], []).append(fields[3])
    for chain, members in chains.items():
        if register in members:
            index = members.index(register)
            if index == 0 or index == len(members) - 1:
                fail(f"{register} ends chain {chain} in {path}, so it has no neighbour on one side")
            return chain, members[index - 1], members[index + 1]
    fail(f"{register} is on no chain in {path}")


# Split one net's routing into wires, vias and patches, in microns
def read_routes(tokens, units, net):
    shapes = []
    layer = None
    last = None
    skipping = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            skipping = tokens[index + 1] not in ROUTE_STARTS
            index += 1 if not skipping else 2
            continue
        if skipping or token == ";":
            index += 1
            continue
        if token in ROUTE_STARTS:
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                shapes.append(("wire", layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            values = [int(value) / units for value in tokens[index + 2:index + 6]]
            shapes.append(("patch", layer, (last[0] + values[0], last[1] + values[1],
                                            last[0] + values[2], last[1] + values[3])))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL" or last is None or not token[0].isalpha():
            fail(f"cannot read the routing of net {net} at '{' '.join(tokens[index:index + 6])}'")
        else:
            shapes.append(("via", layer, (last[0], last[1], last[0], last[1])))
            index += 1
    return shapes


# Read the placed cells and the pins and routes of the nets that keep() selects
def read_def(path, sizes, keep):
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    net = None
    header = False
    tokens = []
    complete = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("END NETS"):
                complete = True
                break
            fields = line.split()
            if section == "components":
                if not fields or fields[0] != "-":
                    continue
                name = fields[1].replace("\\", "")
                for place in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if place in fields:
                        at = fields.index(place)
                        if fields[2] not in sizes:
                            fail(f"no LEF size for {fields[2]} of {name}")
                        width, height = sizes[fields[2]]
                        if fields[at + 5] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(fields[at + 2]) / units, int(fields[at + 3]) / units
                        cells[name] = (fields[2], (x, y, x + width, y + height))
                        break
                continue
            if fields and fields[0] == "-":
                net = {"name": fields[1].replace("\\", ""), "pins": [], "routes": None}
                header = True
                fields = fields[2:]
            if net is None:
                continue
            if header:
                while fields and fields[0] not in ("+", ";"):
                    if fields[0] == "(" and len(fields) >= 4 and fields[3] == ")":
                        net["pins"].append((fields[1].replace("\\", ""), fields[2]))
                        fields = fields[4:]
                    else:
                        fail(f"cannot read the connections of net {net['name']} at '{line.strip()}'")
                if not fields:
                    continue
                header = False
                if keep(net["name"], net["pins"]):
                    nets[net["name"]] = net
                    tokens = []
                else:
                    net = None
                    continue
            if net is not None and net["name"] in nets:
                tokens.extend(fields)
                if fields and fields[-1] == ";":
                    net["routes"] = read_routes(tokens, units, net["name"])
                    net = None
    if not complete or any(net["routes"] is None for net in nets.values()):
        fail(f"{path} ends before the end of its nets")
    return cells, nets


# Group a net's shapes that touch on a shared layer; a via joins its layer and the next
def connected_groups(shapes):
    def layers(shape):
        if shape[0] != "via":
            return {shape[1]}
        return {shape[1], LAYER_ABOVE.get(shape[1])}

    def touch(first, second):
        return (first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3])

    group_of = list(range(len(shapes)))

    def root(index):
        while group_of[index] != index:
            index = group_of[index]
        return index

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if layers(shapes[first]) & layers(shapes[second]) and touch(shapes[first][2], shapes[second][2]):
                group_of[root(second)] = root(first)
    groups = {}
    for index, shape in enumerate(shapes):
        groups.setdefault(root(index), []).append(shape)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="list of the spare cells that the ECO used")
    parser.add_argument("--rerouted", required=True, help="list of the nets that the ECO rerouted")
    parser.add_argument("--chains", required=True, help="scan chain report of the ECO's layout")
    parser.add_argument("--register", help="the ECO's register; by default the one used spare flop")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="microns; a stitch net that reaches farther from the three cells is clipped")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--width", type=int, default=900, help="pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.used, args.rerouted, args.chains] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Find the register and its neighbours on its chain
    used = read_list(args.used)
    rerouted = set(read_list(args.rerouted))
    register = args.register
    if register is None:
        flops = [name for name in used if name.endswith("_flop")]
        if len(flops) != 1:
            fail(f"{args.used} holds {len(flops)} spare flops, give the register with --register")
        register = flops[0]
    chain, previous, following = find_neighbours(args.chains, register)
    print(f"stitch picture: {register} on chain {chain} between {previous} and {following}", flush=True)

    # Read the cells and the nets of the three cells and of the ECO
    key_cells = {register, previous, following}
    sizes = read_sizes(args.lef)
    cells, nets = read_def(args.def_path, sizes,
                           lambda name, pins: name in rerouted or any(pin[0] in key_cells for pin in pins))
    for name in [register, previous, following] + used:
        if name not in cells:
            fail(f"cell {name} is not placed in {args.def_path}")
    missing = rerouted - set(nets)
    if missing:
        fail(f"nets not in {args.def_path}: {', '.join(sorted(missing)[:5])}")

    # Name the stitch nets by the register's pins
    def net_on(instance, pins, also=None):
        for net in nets.values():
            if any(pin[0] == instance and pin[1] in pins for pin in net["pins"]):
                if also is None or any(pin[0] == also for pin in net["pins"]):
                    return net
        return None

    stitch = {
        "scan_in": net_on(register, {"SCD"}, previous),
        "scan_out": net_on(register, OUTPUT_PINS, following),
        "scan_enable": net_on(register, {"SCE"}),
    }
    for role, net in stitch.items():
        if net is None:
            fail(f"no {ROLE[role]} net of {register} joins its chain neighbours in {args.def_path}")
        if not net["routes"]:
            fail(f"{ROLE[role]} net {net['name']} has no routing in {args.def_path}")
        print(f"stitch picture: {ROLE[role]} {net['name']}, {len(net['routes'])} shapes", flush=True)
    stitch_names = {net["name"] for net in stitch.values()}

    # Set the window round the three cells and the stitch nets that stay near them
    def union(boxes):
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def inside(box, outer):
        return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]

    core = union([cells[name][1] for name in key_cells])
    reach = (core[0] - args.reach, core[1] - args.reach, core[2] + args.reach, core[3] + args.reach)
    boxes = [core]
    for net in stitch.values():
        extent = union([box for _, _, box in net["routes"]])
        if inside(extent, reach):
            boxes.append(extent)
    window = union(boxes)
    window = (window[0] - args.margin, window[1] - args.margin, window[2] + args.margin, window[3] + args.margin)
    print(f"stitch picture: window ({window[0]:.2f}, {window[1]:.2f}) to ({window[2]:.2f}, {window[3]:.2f}) um, "
          f"{window[2] - window[0]:.1f} x {window[3] - window[1]:.1f} um", flush=True)

    # Require each stitch connection to be routed within the window
    ends = {"scan_in": (previous, register), "scan_out": (register, following), "scan_enable": (register,)}
    clipped = set()
    for role, net in stitch.items():
        shown = [shape for shape in net["routes"] if inside(shape[2], window)]
        if len(shown) < len(net["routes"]):
            clipped.add(role)
            extent = union([box for _, _, box in net["routes"]])
            print(f"stitch picture: {ROLE[role]} {net['name']} is clipped, {len(net['routes']) - len(shown)} of "
                  f"{len(net['routes'])} shapes lie outside, the net reaches ({extent[0]:.1f}, {extent[1]:.1f}) "
                  f"to ({extent[2]:.1f}, {extent[3]:.1f})")
        groups = connected_groups(shown)
        if not any(all(any(shape[1] == "Metal1" and inside(shape[2], cells[name][1])
                           for shape in group) for name in ends[role]) for group in groups):
            fail(f"the window does not hold the {ROLE[role]} route of {net['name']} between {' and '.join(ends[role])}")

    # Build a display layout in microns
    scale = (window[2] - window[0]) / args.width
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stitch")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLE)}
    frame = db.DBox(*window)

    def add_box(layer, box):
        clipped_box = db.DBox(*box) & frame
        if not clipped_box.empty():
            top.shapes(layers[layer]).insert(clipped_box)

    def add_text(text, x, y, halign=1):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.halign = halign
        shape.valign = 1
        top.shapes(layers["text"]).insert(shape)

    # Draw the cells in the window by kind
    spare_cells = {name for name in cells if name.startswith("spare_")}
    for name, (master, box) in cells.items():
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_Filler")):
            continue
        if name == register:
            kind = "register"
        elif name in (previous, following):
            kind = "neighbour"
        elif name in used:
            kind = "used"
        elif name in spare_cells:
            kind = "spare"
        else:
            kind = "cell"
        add_box(kind, box)
        if kind in ("register", "neighbour", "used"):
            label = name.split(".")[-1].split("$")[0]
            if kind == "used":
                label = name.split("_")[-1]
            add_text(label, (max(box[0], window[0]) + min(box[2], window[2])) / 2, (box[1] + box[3]) / 2)

    # Draw the other ECO nets thin and the stitch nets wide on top
    def add_routes(layer, routes, pixels):
        half = pixels * scale / 2
        for kind, _, box in routes:
            grow = half * 1.8 if kind == "via" else half if kind == "wire" else 0
            add_box(layer, (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

    for name in sorted(rerouted - stitch_names):
        add_routes("eco", nets[name]["routes"], 2)
    for role in ("scan_enable", "scan_in", "scan_out"):
        add_routes(role, stitch[role]["routes"], 6)
    top.shapes(layers["frame"]).insert(frame)

    # Name the pins where the stitch lands
    for role, net in stitch.items():
        for name in ends[role]:
            box = cells[name][1]
            landing = [shape[2] for shape in net["routes"] if shape[1] == "Metal1" and inside(shape[2], box)]
            pins = [pin for instance, pin in net["pins"] if instance == name]
            add_text("/".join(pins), landing[0][2] + 8 * scale, landing[0][1] + 9 * scale, halign=0)

    # Draw the title above the window and the key below it
    line = 22 * scale
    add_text(f"{register} on chain {chain}, window ({window[0]:.1f}, {window[1]:.1f}) to "
             f"({window[2]:.1f}, {window[3]:.1f}) um", window[0], window[3] + line, halign=0)
    columns = [
        [("register", "ECO register"),
         ("neighbour", f"chain {chain} neighbours"),
         ("used", "other used spare cells"),
         ("spare", "unused spare cells"),
         ("cell", "other cells")],
        [(role, f"{ROLE[role]}: {stitch[role]['name']}" + (" (clipped)" if role in clipped else ""))
         for role in STITCH] + [("eco", "other ECO nets")],
    ]
    for left, entries in zip((window[0], window[0] + 0.36 * (window[2] - window[0])), columns):
        for number, (layer, text) in enumerate(entries):
            y = window[1] - (number + 1) * line
            half = 3 if layer in STITCH or layer == "eco" else 7
            top.shapes(layers[layer]).insert(db.DBox(left, y - half * scale, left + 30 * scale, y + half * scale))
            add_text(text, left + 38 * scale, y, halign=0)
    bar = 5.0
    y = window[1] - len(columns[0]) * line
    top.shapes(layers["frame"]).insert(db.DBox(window[2] - bar, y - 2 * scale, window[2], y + 2 * scale))
    add_text(f"{bar:g} um", window[2] - bar - 8 * scale, y, halign=2)
    area = db.DBox(window[0] - 10 * scale, y - line, window[2] + 10 * scale, window[3] + 2 * line)

    # Render with solid fills and the layers stacked in the order of STYLE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                        ("text-font", "0"), ("default-font-size", "2")):
        view.set_config(name, value)
    view.clear_layers()
    for number, (name, (fill, outline)) in enumerate(STYLE.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.dither_pattern = 0 if fill is not None else 1
        if fill is not None:
            properties.fill_color = fill
        properties.frame_color = outline
        properties.width = 2 if name == "frame" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = int(round(area.width() / scale))
    height = int(round(area.height() / scale))
    view.save_image_with_options(args.output, width, height, 0, 1, 0, area, False)
    print(f"stitch picture: wrote {args.output} ({width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
