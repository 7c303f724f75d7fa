#!/usr/bin/env python3
"""Cell counts by unit."""

import argparse
import collections
import fnmatch
import re
import sys

# Units by instance path, first match wins, with the cell estimates of the requirements
UNITS = [
    ("penalty lanes and forwarding", ["u_core.g_bank[*].u_lane.*"], 16000 + 2200),
    ("accept unit", ["u_core.u_accept.*"], 2500),
    ("state and sequencer", ["u_core.u_sequencer.*"], 2200),
    ("adder tree", ["u_core.u_adder_tree.*"], 1200),
    ("host side", ["u_core.u_spi_slave.*", "u_core.u_load_capture.*",
                   "u_core.u_load_fifo.*", "u_core.u_loader.*"], 2500),
    ("memory BIST", ["u_core.u_bist.*", "u_core.g_bist_clock[*]*"], 1500),
    ("control", ["u_core.u_control.*", "u_core.u_reset_control.*",
                 "u_core.u_status_out.*"], 2900),
    ("memory wrappers", ["u_core.g_bank[*].u_bank_ram.*",
                         "u_core.g_membership[*].u_membership_ram.*"], None),
    ("clock gates and muxes", ["u_core.g_bank[*].u_lane_clock_gate.*",
                               "u_core.u_membership_clock_gate.*",
                               "u_core.u_*_clock_mux.*"], None),
    ("core glue", ["u_core.*"], None),
    ("top level", ["*"], None),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
ANONYMOUS = re.compile(r"(^|\.)_\d+_$")


def kind_of(master):
    if master.startswith("RM_IHPSG13") or master.startswith("sg13g2_IOPad"):
        return None
    if master.startswith("sg13g2_buf_"):
        return "buffers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    return "logic"


def unit_of(name):
    for unit, patterns, _ in UNITS:
        # fnmatch reads brackets as sets, so escape them in the name's pattern copy
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")):
                return unit
    return "top level"


# Give every instance a unit
# Only registers and clock gates keep their RTL names in the flat netlist. Each
# unnamed gate goes with the nearest named register that it feeds, or else with
# the one that feeds it, so the split between neighbouring units is approximate.
def attribute(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins:
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads[net].append(index)

    units = [None] * len(instances)
    queue = collections.deque()
    for index, (master, name, pins) in enumerate(instances):
        if not ANONYMOUS.search(name):
            units[index] = unit_of(name)
            if kind_of(master) is not None:
                queue.append(index)

    # Walk back from the named cells through the gates that feed them
    while queue:
        index = queue.popleft()
        for pin, net in instances[index][2]:
            if pin.split("[")[0] in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver is not None and units[driver] is None:
                units[driver] = units[index]
                queue.append(driver)

    # Walk forward into gates that feed only macros or pads
    queue.extend(index for index, unit in enumerate(units) if unit is not None)
    while queue:
        index = queue.popleft()
        for pin, net in instances[index][2]:
            if pin.split("[")[0] not in OUTPUT_PINS:
                continue
            for load in loads.get(net, []):
                if units[load] is None:
                    units[load] = units[index]
                    queue.append(load)
    return [unit or "unattributed" for unit in units]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", help="also write the table to this file")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"cell counts: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2

    instances = []
    for master, name, body in INSTANCE.findall(text):
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(body)]
        instances.append((master, name.lstrip("\\"), pins))
    units = attribute(instances)

    counts = {unit: {"logic": 0, "buffers": 0, "ties": 0} for unit, _, _ in UNITS}
    counts["unattributed"] = {"logic": 0, "buffers": 0, "ties": 0}
    counted = 0
    for (master, name, pins), unit in zip(instances, units):
        kind = kind_of(master)
        if kind is None:
            continue
        counts[unit][kind] += 1
        counted += 1
    if counted == 0:
        print(f"cell counts: no cells found in {args.netlist}", file=sys.stderr)
        return 2

    lines = [f"{'unit':32s} {'estimate':>9s} {'logic':>7s} {'buffers':>8s} {'ties':>6s} {'logic/est':>10s}"]
    totals = {"logic": 0, "buffers": 0, "ties": 0}
    estimate_total = 0
    for unit, _, estimate in UNITS + [("unattributed", None, None)]:
        row = counts[unit]
        for kind in totals:
            totals[kind] += row[kind]
        if estimate:
            estimate_total += estimate
            ratio = f"{row['logic'] / estimate:10.2f}"
        else:
            ratio = f"{'':>10s}"
        shown = f"{estimate:9d}" if estimate else f"{'':>9s}"
        lines.append(f"{unit:32s} {shown} {row['logic']:7d} {row['buffers']:8d} {row['ties']:6d} {ratio}")
    lines.append(f"{'total':32s} {estimate_total:9d} {totals['logic']:7d} {totals['buffers']:8d} "
                 f"{totals['ties']:6d} {totals['logic'] / estimate_total:10.2f}")
    table = "\n".join(lines)
    print(table)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
