#!/usr/bin/env python3
# Power and IR-drop reports of the three workloads

import argparse
import collections
import json
import os
import re
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chip_selects import read_nets, selects
from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty
from power_workload import read_power_report

WORKLOADS = (("workload", "full load"), ("half_load", "half load"), ("idle", "idle"))
DOMAINS = ("core_clk", "load_clk", "spi_clk")
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2
FEED_SIZE_UM = 20.0
FANOUT_LIMIT = 32


class ReportError(Exception):
    pass


def milliwatts(watts):
    return watts * 1000.0


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


# Feed points

def power_table(config):
    """The [power] table of a sign-off configuration, from the file or the files that it includes."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    power = dict(settings.get("power", {}))
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for key, value in power_table(path).items():
            power.setdefault(key, value)
    return power


def write_sources(config, stem):
    sources = power_table(config).get("sources", {})
    count = 0
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise ReportError(f"{config} gives no [power] sources.{rail}")
        volts = SUPPLY_V if rail == "VDD" else 0.0
        with open(f"{stem}.{rail}.vsrc", "w") as handle:
            for layer, x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, {FEED_SIZE_UM:.1f}, {volts:.2f}\n")
                print(f"power reports: feed {rail} {layer} at ({x:.3f}, {y:.3f}) um")
                count += 1
    if count != 12:
        raise ReportError(f"{config} gives {count} feed points, not the 12 of the supply pads")
    return count


# Units and clock domains of the instances

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:3]) if parts[1].startswith("g_") else ".".join(parts[:2])
    if parts[0].startswith("u_pad"):
        return "pads"
    return parts[0]


def attribute_units(netlist, names):
    """Unit of every instance: its own name, else that of the nearest named instance by connection."""
    units = {}
    neighbours = collections.defaultdict(set)
    members = collections.defaultdict(list)
    for instance in netlist.instances.values():
        name = instance.name.replace("\\", "")
        for bits in instance.pins.values():
            for bit in bits:
                if not bit.startswith("1'b"):
                    members[netlist.resolve(bit)].append(name)
    for net, connected in members.items():
        if len(connected) > FANOUT_LIMIT:
            continue
        for name in connected:
            neighbours[name].update(connected)
    frontier = []
    for name in sorted(names):
        unit = unit_of(name)
        if unit is not None:
            units[name] = (unit, "name")
            frontier.append(name)
    while frontier:
        reached = []
        for name in frontier:
            for other in sorted(neighbours.get(name, ())):
                if other not in units and other in names:
                    units[other] = (units[name][0], "connection")
                    reached.append(other)
        frontier = reached
    return units


def domain_of(network, data):
    clocks = network or data
    if not clocks:
        return "no clock"
    if len(clocks) > 1:
        return "several clocks"
    return clocks[0]


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise ReportError(f"{path} has no instance table header")
        for number_, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                raise ReportError(f"{path} line {number_} unparsed")
            where = f"{path} line {number_}"
            rows.append({
                "name": words[0], "cell": words[1],
                "power": [number(words[2], where), number(words[3], where), number(words[4], where)],
                "network": [clock for clock in words[5].split(",") if clock],
                "data": [clock for clock in words[6].split(",") if clock],
            })
    if not rows:
        raise ReportError(f"{path} lists no instances")
    return rows


def kind_of(row):
    cell = row["cell"]
    if cell.startswith("RM_IHPSG13_"):
        return "sram"
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad") or cell.startswith("sg13g2_Corner") \
            or cell.startswith("sg13g2_Filler"):
        return "pad"
    if row["network"]:
        return "clock"
    return "cell"


def add(table, key, power):
    entry = table.setdefault(key, [0.0, 0.0, 0.0, 0])
    for index in range(3):
        entry[index] += power[index]
    entry[3] += 1


def table_lines(title, table, key_width=44, order=None):
    lines = [title, f"  {'':{key_width}s} {'cells':>7s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} "
                    f"{'total mW':>10s}"]
    keys = order if order is not None else sorted(table, key=lambda key: -sum(table[key][:3]))
    total = [0.0, 0.0, 0.0, 0]
    for key in keys:
        entry = table.get(key, [0.0, 0.0, 0.0, 0])
        lines.append(f"  {key:{key_width}s} {entry[3]:7d} {milliwatts(entry[0]):10.3f} {milliwatts(entry[1]):10.3f} "
                     f"{milliwatts(entry[2]):10.4f} {milliwatts(sum(entry[:3])):10.3f}")
        for index in range(4):
            total[index] += entry[index]
    lines.append(f"  {'sum':{key_width}s} {total[3]:7d} {milliwatts(total[0]):10.3f} {milliwatts(total[1]):10.3f} "
                 f"{milliwatts(total[2]):10.4f} {milliwatts(sum(total[:3])):10.3f}")
    return lines, total


# IR drop

def read_ir_log(path):
    """Worst drop, average drop and total power per rail, from the solver's own report."""
    with open(path) as handle:
        text = handle.read()
    if "IR FAIL" in text:
        raise ReportError(f"{path}: {re.search(r'IR FAIL.*', text).group(0)}")
    rails = {}
    for block in re.finditer(r"Net\s+:\s+(\w+)\n(.*?)Percentage drop\s*:\s*([-\d.eE+]+)", text, re.S):
        rail, body, percent = block.groups()
        fields = dict(re.findall(r"^(Worstcase IR drop|Average IR drop|Total power)\s*:\s*([-\d.eE+]+)", body, re.M))
        if len(fields) != 3:
            raise ReportError(f"{path}: the report of {rail} lacks {3 - len(fields)} of its figures")
        rails[rail] = {"worst_mv": 1000.0 * number(fields["Worstcase IR drop"], path),
                       "average_mv": 1000.0 * number(fields["Average IR drop"], path),
                       "percent": number(percent, path)}
    for rail in RAILS:
        if rail not in rails or f"IR_DONE {rail}" not in text:
            raise ReportError(f"{path} has no finished solution of {rail}")
    total = re.findall(r"^IR_TOTAL_MW\s+([-\d.eE+]+)", text, re.M)
    if len(total) != 1:
        raise ReportError(f"{path} gives no total of the instance powers")
    return rails, number(total[0], path)


def read_voltages(path, rail):
    points = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path} has no voltage header")
        for number_, line in enumerate(handle, 2):
            words = line.strip().split(",")
            if len(words) != 6:
                raise ReportError(f"{path} line {number_} unparsed")
            volts = number(words[5], f"{path} line {number_}")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            points.append((number(words[3], path), number(words[4], path), drop, words[0].replace("\\", "")))
    if not points:
        raise ReportError(f"{path} holds no pin voltages")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = ((0.0, (40, 40, 160)), (0.35, (40, 170, 90)), (0.7, (235, 215, 40)), (1.0, (210, 30, 30)))
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_map(path, maps, extent, size=180, gap=8):
    """Drop maps side by side, each pixel the worst pin in it, on one scale."""
    scale = max(drop for points in maps.values() for _, _, drop, _ in points) or 1.0
    width = size * len(maps) + gap * (len(maps) - 1)
    pixels = [[(255, 255, 255)] * width for _ in range(size)]
    for panel, points in enumerate(maps.values()):
        worst = {}
        for x, y, drop, _ in points:
            column = min(size - 1, int(x / extent * size))
            row = size - 1 - min(size - 1, int(y / extent * size))
            key = (row, column + panel * (size + gap))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (row, column), drop in worst.items():
            pixels[row][column] = colour(drop / scale)
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, size, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    return scale


# One workload

def workload_report(name, label, options, netlist, pins, units):
    folder = options.folder
    groups, _, memories = read_power_report(os.path.join(folder, f"{name}.power.rpt"))
    with open(os.path.join(folder, f"{name}.power.json")) as handle:
        run = json.load(handle)
    rows = read_instances(os.path.join(folder, f"{name}.power.instances.tsv"))

    by_unit = {}
    by_domain = {}
    clock_tree = {}
    srams = {}
    pads = {}
    for row in rows:
        kind = kind_of(row)
        if kind == "sram":
            add(srams, row["name"], row["power"])
        elif kind == "pad":
            add(pads, "pads", row["power"])
        elif kind == "clock":
            part = "clock gates" if "lgcp" in row["cell"] else "buffers and inverters"
            add(clock_tree, f"{part} of {domain_of(row['network'], [])}", row["power"])
            add(by_domain, domain_of(row["network"], []), row["power"])
        else:
            unit, how = units.get(row["name"], ("physical cells" if not any(row["power"][:2]) else "unattributed",
                                                "none"))
            add(by_unit, unit, row["power"])
            add(by_domain, domain_of(row["network"], row["data"]), row["power"])

    lines = [f"Power of the {label} workload ({name}) at typ_1p20V_25C",
             f"layout {run['layout']}, netlist {run['netlist']}, parasitics {run['parasitics']}",
             f"window {run['window_ns'][0]:.1f} to {run['window_ns'][1]:.1f} ns "
             f"({(run['window_ns'][1] - run['window_ns'][0]) / 8.695:.0f} core cycles), "
             f"{run['annotated_pct']:.2f}% of pins annotated, bench "
             f"{'passes' if run['bench_passed_on_netlist'] else 'FAILS'} on the netlist", ""]

    lines.append("Totals by group (timer)")
    lines.append(f"  {'':14s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        values = groups[group]
        lines.append(f"  {group:14s} {milliwatts(values[0]):10.3f} {milliwatts(values[1]):10.3f} "
                     f"{milliwatts(values[2]):10.4f} {milliwatts(values[3]):10.3f}")
    lines.append("")

    part, cells_total = table_lines("Standard cells by unit (clock tree apart)", by_unit)
    lines += part + [""]
    named = sum(1 for row in rows if units.get(row["name"], ("", ""))[1] == "name")
    joined = sum(1 for row in rows if units.get(row["name"], ("", ""))[1] == "connection")
    lines.append(f"  {named} cells belong to a unit by name and {joined} by their nearest named neighbour")
    lines.append("")
    order = [domain for domain in DOMAINS if domain in by_domain] + \
        sorted(domain for domain in by_domain if domain not in DOMAINS)
    part, domain_total = table_lines("Standard cells by clock domain (clock tree included)", by_domain, 16, order)
    lines += part + [""]
    part, tree_total = table_lines("Clock tree, its cells and the nets they drive", clock_tree, 32)
    lines += part
    lines.append(f"  the timer's clock group, flop clock pins included, is {milliwatts(groups['Clock'][3]):.3f} mW")
    lines.append("")
    part, sram_total = table_lines("SRAMs by macro (estimate: the kit's typical-only model)", srams, 52)
    lines += part + [""]

    # Chip selects
    nets, window = read_nets(os.path.join(folder, f"{name}.nets.tsv"))
    lines.append("SRAM chip selects, share of the window asserted")
    duties = {}
    for memory, pin, net in sorted(pins):
        if net.startswith("1'b"):
            high, unknown = (window if net == "1'b1" else 0), 0
        elif net in nets:
            high, unknown, _ = nets[net]
        else:
            raise ReportError(f"{memory} {pin} net {net} is not in the {name} dump")
        duties[f"{memory} {pin}"] = 100.0 * high / window
        note = f", unknown {100.0 * unknown / window:.1f}%" if unknown else ""
        lines.append(f"  {memory:6s} {pin}  {duties[f'{memory} {pin}']:6.2f}%{note}")
        if unknown:
            duties[f"{memory} {pin}"] = max(duties[f"{memory} {pin}"], 100.0)
    lines.append("")

    # IR drop
    rails, ir_total = read_ir_log(os.path.join(options.ir_folder, f"{name}.ir.log"))
    worst = {}
    for rail in RAILS:
        points = read_voltages(os.path.join(options.ir_folder, f"{name}.{rail}.voltage.csv"), rail)
        x, y, drop, instance = max(points, key=lambda point: point[2])
        worst[rail] = {"x": x, "y": y, "instance": instance, "csv_mv": 1000.0 * drop, "points": points}
    lines.append(f"Static IR drop at {ir_total:.3f} mW of instance power, fed at the 12 supply-pad feed points")
    for rail in RAILS:
        lines.append(f"  {rail}  worst {rails[rail]['worst_mv']:6.2f} mV ({rails[rail]['percent']:.2f}%), average "
                     f"{rails[rail]['average_mv']:5.2f} mV, at ({worst[rail]['x']:.1f}, {worst[rail]['y']:.1f}) um, "
                     f"{worst[rail]['instance']}")
    lines.append("")

    standard_cell = cells_total[:3]
    standard_cell = [a + b for a, b in zip(standard_cell, tree_total[:3])]
    summary = {
        "standard_cell_mw": milliwatts(sum(standard_cell)),
        "clock_tree_mw": milliwatts(sum(tree_total[:3])),
        "sram_mw": milliwatts(sum(sram_total[:3])),
        "pad_mw": milliwatts(sum(pads.get("pads", [0.0, 0.0, 0.0])[:3])),
        "total_mw": milliwatts(groups["Total"][3]),
        "domains_mw": {domain: milliwatts(sum(entry[:3])) for domain, entry in by_domain.items()},
        "selects_pct": duties,
        "ir": rails,
        "ir_total_mw": ir_total,
        "run": run,
    }
    summary["core_mw"] = summary["standard_cell_mw"] + summary["sram_mw"]

    # Hold the sums to the timer's own groups
    timer_cells = milliwatts(groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3])
    if abs(timer_cells - summary["standard_cell_mw"]) > 0.01 * timer_cells + 0.01:
        raise ReportError(f"{name}: standard cells add up to {summary['standard_cell_mw']:.3f} mW by instance "
                          f"but {timer_cells:.3f} mW by group")
    if abs(milliwatts(groups["Macro"][3]) - summary["sram_mw"]) > 0.01 * summary["sram_mw"] + 0.01:
        raise ReportError(f"{name}: SRAMs add up to {summary['sram_mw']:.3f} mW by instance but "
                          f"{milliwatts(groups['Macro'][3]):.3f} mW by group")
    if len(srams) != 11 or len(memories) != 11:
        raise ReportError(f"{name}: {len(srams)} SRAMs in the instance table, not 11")
    if abs(ir_total - summary["total_mw"]) > 0.01 * summary["total_mw"] + 0.01:
        raise ReportError(f"{name}: the IR run took {ir_total:.3f} mW, the power analysis {summary['total_mw']:.3f} mW")
    return lines, summary, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", help="write the feed points of the signoff configuration to STEM.RAIL.vsrc")
    parser.add_argument("--config", default="signoff/octans.toml")
    parser.add_argument("--folder", help="folder of the workloads' power runs")
    parser.add_argument("--ir-folder")
    parser.add_argument("--netlist")
    parser.add_argument("--half-load-registers")
    parser.add_argument("--idle-max-pct", type=float)
    parser.add_argument("--half-max-pct", type=float)
    parser.add_argument("--ir-max-pct", type=float)
    parser.add_argument("--ir-scale", type=float)
    parser.add_argument("--out")
    options = parser.parse_args()

    if options.sources:
        try:
            write_sources(options.config, options.sources)
        except (ReportError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"power reports: FAIL {error}")
            return 1
        return 0

    os.makedirs(options.out, exist_ok=True)
    results = {}
    failures = []
    try:
        print(f"power reports: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        pins = selects(netlist)
        names = {instance.name.replace("\\", "") for instance in netlist.instances.values()}
        units = attribute_units(netlist, names)
        for name, label in WORKLOADS:
            print(f"power reports: {label}", flush=True)
            lines, summary, worst = workload_report(name, label, options, netlist, pins, units)
            results[name] = summary
            with open(os.path.join(options.out, f"{name}.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            if name == "workload":
                full_worst = worst
        scaled, scaled_total = read_ir_log(os.path.join(options.ir_folder, "workload_scaled.ir.log"))
        picture = os.path.join(options.out, "ir_full_load.png")
        extent = max(max(x, y) for rail in RAILS for x, y, _, _ in full_worst[rail]["points"])
        scale = write_map(picture, {rail: full_worst[rail]["points"] for rail in RAILS}, 1.01 * extent)
    except (ReportError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"power reports: FAIL {error}")
        return 1

    full = results["workload"]
    half = results["half_load"]
    idle = results["idle"]
    idle_pct = 100.0 * idle["standard_cell_mw"] / full["standard_cell_mw"]
    half_pct = 100.0 * half["core_mw"] / full["core_mw"]
    if abs(scaled_total - options.ir_scale * full["total_mw"]) > 0.01 * scaled_total:
        failures.append(f"the scaled IR run took {scaled_total:.3f} mW, not {options.ir_scale} times full load")

    # Summary table
    lines = [f"layout {full['run']['layout']}, typ_1p20V_25C, parasitics {full['run']['parasitics']}",
             "",
             f"{'workload':10s} {'cells mW':>9s} {'clock mW':>9s} {'SRAM mW':>9s} {'core mW':>9s} {'total mW':>9s} "
             f"{'VDD mV':>7s} {'VSS mV':>7s}"]
    for name, label in WORKLOADS:
        result = results[name]
        lines.append(f"{label:10s} {result['standard_cell_mw']:9.3f} {result['clock_tree_mw']:9.3f} "
                     f"{result['sram_mw']:9.3f} {result['core_mw']:9.3f} {result['total_mw']:9.3f} "
                     f"{result['ir']['VDD']['worst_mv']:7.2f} {result['ir']['VSS']['worst_mv']:7.2f}")
    lines.append(f"{'x' + format(options.ir_scale, 'g') + ' full':10s} {'':9s} {'':9s} {'':9s} {'':9s} "
                 f"{scaled_total:9.3f} {scaled['VDD']['worst_mv']:7.2f} {scaled['VSS']['worst_mv']:7.2f}")
    lines.append("")
    lines.append(f"{'domain mW':10s} " + " ".join(f"{domain:>9s}" for domain in DOMAINS + ("several clocks", "no clock")))
    for name, label in WORKLOADS:
        domains = results[name]["domains_mw"]
        lines.append(f"{label:10s} " + " ".join(f"{domains.get(domain, 0.0):9.3f}"
                                               for domain in DOMAINS + ("several clocks", "no clock")))
    lines.append("")

    # Targets
    checks = [
        ("idle standard-cell power, share of full load", f"at most {options.idle_max_pct:g}%", f"{idle_pct:.1f}%",
         idle_pct <= options.idle_max_pct),
        ("half-load core power with SRAMs, share of full load", f"at most {options.half_max_pct:g}%",
         f"{half_pct:.1f}%", half_pct <= options.half_max_pct),
    ]
    idle_selects = [select for select, duty in idle["selects_pct"].items() if duty > 0.0]
    checks.append(("chip selects asserted at idle", "none", ", ".join(idle_selects) or "none", not idle_selects))
    enable = None
    with open(options.half_load_registers) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//") and int(line, 16) >> 32 == 0x03:
                enable = int(line, 16) >> 16 & 0xFF
    if enable is None:
        print(f"power reports: FAIL {options.half_load_registers} writes no CONFIG")
        return 1
    unused = [f"bank{bank}" for bank in range(8) if not enable >> bank & 1]
    busy = [select for select, duty in half["selects_pct"].items() if select.split()[0] in unused and duty > 0.0]
    checks.append((f"chip selects of unused banks at half load ({', '.join(unused)})", "none",
                   ", ".join(busy) or "none", not busy))
    for rail in RAILS:
        percent = scaled[rail]["percent"]
        checks.append((f"{rail} drop at {options.ir_scale:g} times full-load power", f"at most {options.ir_max_pct:g}%",
                       f"{percent:.2f}% ({scaled[rail]['worst_mv']:.2f} mV)", percent <= options.ir_max_pct))
    for check, target, result, passed in checks:
        lines.append(f"{'pass' if passed else 'FAIL'}  {check}: {result} (target {target})")
        if not passed:
            failures.append(f"{check}: {result}, target {target}")
    lines.append("")
    lines.append(f"picture {picture}: VDD and VSS drop at full load, scale 0 to {1000.0 * scale:.2f} mV")
    lines.append("SRAM power comes from the kit's typical-only model, so every figure with SRAMs, the totals and the "
                 "IR drops included, is an estimate")

    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "summary.json"), "w") as handle:
        json.dump({name: {key: value for key, value in result.items() if key != "run"}
                   for name, result in results.items()} | {"scaled_ir": scaled, "scaled_total_mw": scaled_total},
                  handle, indent=2)
    for line in lines:
        print(f"power reports: {line}" if line else "power reports:")
    for failure in failures:
        print(f"power reports: FAIL {failure}")
    if failures:
        return 1
    print("power reports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
