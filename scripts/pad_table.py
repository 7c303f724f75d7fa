#!/usr/bin/env python3
"""Pad table of the routed layout for the integration guide."""

import argparse
import re
import sys

BEGIN = ".. pad-table-begin"
END = ".. pad-table-end"
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+" + POINT + r"\s+(\S+)")
PIN_PORT = re.compile(r"\+\s+LAYER\s+(\S+)\s+" + POINT + r"\s+" + POINT + r"\s+\+\s+(?:FIXED|PLACED)\s+" + POINT)
PIN_NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
RECT = re.compile(r"RECT\s+" + POINT + r"\s+" + POINT)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    rows = []
    components = {}
    pins = []
    keepouts = set()
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    fields = line.split()
                    rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif line.startswith(("COMPONENTS ", "PINS ", "BLOCKAGES ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and ("bondpad" in match.group(2) or "IOPad" in match.group(2)):
                    name, master, x, y, orientation = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orientation)
            elif section == "PINS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    pins.append(pending)
                    pending = ""
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                match = RECT.search(line)
                if match:
                    keepouts.add(tuple(int(value) for value in match.groups()))
    if units is None or die is None or len(die) != 4 or not rows or not components or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA, ROW, pads or PINS found")
    return units, die, rows, components, pins, keepouts


def build(path):
    units, die, rows, components, pins, keepouts = read_def(path)
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0
    core = [min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height]

    bond_pads = {name: data for name, data in components.items() if "bondpad" in data[0]}
    pads = []
    for text in pins:
        name_match = PIN_NAME.match(text)
        if not name_match:
            raise ValueError(f"unparsed pin: {text[:80]}")
        pin, net = unescape(name_match.group(1)), unescape(name_match.group(2))
        direction_match = DIRECTION.search(text)
        direction = direction_match.group(1).lower() if direction_match else "?"
        supply = "USE POWER" in text or "USE GROUND" in text
        ports = PIN_PORT.findall(text)
        if not ports:
            raise ValueError(f"pin {pin} has no placed port")
        for layer, lx, ly, ux, uy, x, y in ports:
            centre_x = int(x) + (int(lx) + int(ux)) // 2
            centre_y = int(y) + (int(ly) + int(uy)) // 2
            owners = [bond for bond, (master, bx, by, _) in bond_pads.items()
                      if bx < centre_x < bx + (int(ux) - int(lx)) and by < centre_y < by + (int(uy) - int(ly))]
            if len(owners) != 1:
                raise ValueError(f"port of {pin} at ({centre_x}, {centre_y}) lies on {len(owners)} bond pads")
            io_name = owners[0].replace("IO_BOND_", "", 1)
            if io_name not in components:
                raise ValueError(f"bond pad {owners[0]} has no pad cell {io_name}")
            pads.append({
                "instance": io_name, "cell": components[io_name][0], "signal": net if supply else pin,
                "direction": "supply" if supply else direction, "layer": layer, "x": centre_x, "y": centre_y,
            })
    if len(pads) != len(bond_pads):
        raise ValueError(f"{len(pads)} pin ports for {len(bond_pads)} bond pads")

    # Sort the pads by edge, north and south from west to east, east and west from north to south
    edges = {"north": [], "east": [], "south": [], "west": []}
    for pad in pads:
        distance = {"west": pad["x"] - die[0], "east": die[2] - pad["x"],
                    "south": pad["y"] - die[1], "north": die[3] - pad["y"]}
        edges[min(distance, key=distance.get)].append(pad)
    edges["north"].sort(key=lambda pad: pad["x"])
    edges["south"].sort(key=lambda pad: pad["x"])
    edges["east"].sort(key=lambda pad: -pad["y"])
    edges["west"].sort(key=lambda pad: -pad["y"])
    return units, die, core, keepouts, edges


def microns(value, units):
    return f"{value / units:.1f}"


def table(rows, headings):
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def render(path, command):
    units, die, core, keepouts, edges = build(path)
    lines = [
        BEGIN,
        "",
        f".. Generated by {command} from the routed DEF. Do not edit by hand.",
        "",
        f"The die is {microns(die[2] - die[0], units)} um by {microns(die[3] - die[1], units)} um. "
        f"The core rows span ({microns(core[0], units)}, {microns(core[1], units)}) to "
        f"({microns(core[2], units)}, {microns(core[3], units)}) um.",
    ]
    for keepout in sorted(keepouts):
        lines.append(f"The keep-out spans ({microns(keepout[0], units)}, {microns(keepout[1], units)}) to "
                     f"({microns(keepout[2], units)}, {microns(keepout[3], units)}) um.")
    lines.append("")
    lines.append("Coordinates are the centres of the 70 um bond pads, in um from the lower left corner of the die.")
    order = {"north": "west to east", "south": "west to east", "east": "north to south", "west": "north to south"}
    for edge in ("north", "east", "south", "west"):
        lines += ["", f"{edge.capitalize()} edge, {order[edge]}:", ""]
        rows = [[str(number), pad["signal"], pad["direction"], pad["cell"], pad["instance"],
                 microns(pad["x"], units), microns(pad["y"], units)]
                for number, pad in enumerate(edges[edge], 1)]
        lines += table(rows, ["No.", "Signal", "Dir", "Pad cell", "Instance", "x", "y"])
    count = sum(len(pads) for pads in edges.values())
    lines += ["", f"{count} pads in all.", "", END]
    return "\n".join(lines) + "\n", count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--update", help="document whose generated pad table is replaced")
    args = parser.parse_args()
    command = "scripts/pad_table.py (make pad-table)"
    try:
        text, count = render(args.def_file, command)
    except (OSError, ValueError) as error:
        print(f"pad_table: {error}", file=sys.stderr)
        return 1
    if not args.update:
        sys.stdout.write(text)
        return 0
    with open(args.update) as handle:
        document = handle.read()
    start = document.find(BEGIN)
    end = document.find(END)
    if start < 0 or end < start:
        print(f"pad_table: {args.update} has no '{BEGIN}' and '{END}' markers", file=sys.stderr)
        return 1
    document = document[:start] + text + document[end + len(END) + 1:]
    with open(args.update, "w") as handle:
        handle.write(document)
    print(f"pad_table: wrote {count} pads into {args.update}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
