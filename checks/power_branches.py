#!/usr/bin/env python3
# Power of the workloads split by clock branch and by unit

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, is_buffer, kit_liberty_files, read_liberty

# Clock pins of the cells that a clock reaches
CLOCK_PINS = ("CLK", "GATE", "GATE_N", "A_CLK", "B_CLK")
WORKLOADS = ("workload", "half_load", "idle")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|Filler\d+|antennanp|Corner)$")
TITLES = {"workload": "full load", "half_load": "half load", "idle": "idle"}
TIES = ("sg13g2_tiehi", "sg13g2_tielo")


def clock_chain(netlist, instance, pin):
    """The cells from a clock pin back to its port: (port, [driver names from the port down])."""
    chain = []
    net = netlist.resolve(netlist.net(instance, pin))
    for _ in range(200):
        if net in netlist.ports:
            return net, list(reversed(chain))
        if net not in netlist.drivers:
            raise NetlistError(f"clock net {net} of {instance.name} has no driver")
        driver, _ = netlist.drivers[net]
        chain.append(driver.name)
        # A spare register's clock sits on a tie until an ECO uses it
        if driver.cell.name in TIES:
            return "tie", list(reversed(chain))
        through = is_buffer(driver.cell)
        if through is not None:
            net = netlist.resolve(netlist.net(driver, through[0]))
        elif driver.cell.clock_gate:
            net = netlist.resolve(netlist.net(driver, "CLK"))
        elif driver.cell.name.startswith("sg13g2_mux2_"):
            # A test clock mux: in the functional modes it passes A0
            net = netlist.resolve(netlist.net(driver, "A0"))
        else:
            raise NetlistError(f"clock of {instance.name} passes {driver.name} ({driver.cell.name})")
    raise NetlistError(f"clock of {instance.name} is deeper than 200 cells")


def branch_of(port, chain, netlist):
    """Name the branch of a clock path by its root and the first branch cell below the trunk."""
    if port == "load_clk":
        if any(name.endswith("u_load_clock_gate.u_cell") for name in chain):
            return "load gated part"
        return "load root"
    if port == "spi_sclk":
        return "SPI tree"
    if port == "tie":
        return "tied clocks"
    if port != "core_clk":
        return f"{port} tree"
    for name in chain:
        cell = netlist.instances[name].cell
        if cell.clock_gate and "u_cell" in name:
            # A root-level gate instantiated by the clock gate wrapper
            match = re.search(r"g_bank\[(\d+)\]", name)
            if match and "u_lane_clock_gate" in name:
                return f"lane {match.group(1)} gate"
            if "u_bist_clock_gate" in name:
                return "BIST gates"
            return re.sub(r"\.u_cell$", "", name).split(".")[-1].replace("u_", "").replace("_", " ")
        plain = name.replace("\\", "")
        if plain.startswith("core_clk_accept"):
            return "accept branch"
        if plain.startswith("core_clk_tap_rest"):
            return "rest branch"
        if plain.startswith("core_clk_tap_bist"):
            return "BIST gates"
    return "trunk and hub"


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) >= 3 and parts[0] == "u_core":
        unit = parts[1]
        if unit.startswith("g_bank["):
            return "lanes and banks"
        if unit.startswith("g_membership["):
            return "membership memories"
        if unit.startswith("g_bist_clock["):
            return "BIST clock gates"
        return unit
    if parts[0].startswith("u_pad") or parts[0].startswith("u_core") is False and len(parts) > 1:
        return "pads" if parts[0].startswith("u_pad") else parts[0]
    return "layout cells"


def read_instances(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            watts = sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            rows[row["instance"]] = (row, watts)
    if not rows:
        raise NetlistError(f"{path} lists no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="folder of WORKLOAD.power.instances.tsv")
    parser.add_argument("--out", required=True, help="report file")
    options = parser.parse_args()

    try:
        cells = read_liberty(kit_liberty_files())
        netlist = Netlist(options.netlist, cells)
        powers = {}
        for workload in WORKLOADS:
            powers[workload] = read_instances(os.path.join(options.folder, f"{workload}.power.instances.tsv"))

        # Give every instance a branch (clock cells and clocked cells) and a unit
        branch = {}
        kind = {}
        flops = collections.Counter()
        for instance in netlist.instances.values():
            cell = instance.cell
            if cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("bondpad"):
                continue
            pins = [pin for pin in CLOCK_PINS if pin in cell.directions and pin in instance.pins]
            if cell.clock_gate:
                kind[instance.name] = "clock cell"
            elif cell.sequential is not None:
                kind[instance.name] = "register"
            elif cell.name.startswith("RM_IHPSG13"):
                kind[instance.name] = "SRAM"
            for pin in pins:
                net = netlist.resolve(netlist.net(instance, pin))
                if net in netlist.ports or net not in netlist.drivers:
                    continue
                try:
                    port, chain = clock_chain(netlist, instance, pin)
                except NetlistError:
                    if cell.sequential is None and not cell.clock_gate:
                        continue
                    raise
                if port not in ("core_clk", "load_clk", "spi_sclk"):
                    continue
                branch[instance.name] = branch_of(port, chain, netlist)
                for name in chain:
                    if name not in branch:
                        branch[name] = branch_of(port, chain[:chain.index(name) + 1], netlist)
                        kind[name] = "clock cell"
                break
            if kind.get(instance.name) == "register" and instance.name in branch:
                flops[branch[instance.name]] += 1

        # Give each logic cell the unit of the nearest register that it feeds
        # Synthesis names only registers by their unit, so the cone between
        # registers goes to the unit whose register it loads first.
        logic_unit = {}
        for instance in netlist.instances.values():
            if instance.name in kind or instance.name in branch:
                continue
            frontier = [instance]
            seen = {instance.name}
            found = None
            for _ in range(40):
                following = []
                for cell in frontier:
                    for pin in cell.cell.outputs():
                        for bit in cell.pins.get(pin, []):
                            for load, _ in netlist.loads.get(bit, []):
                                if load.name in seen:
                                    continue
                                seen.add(load.name)
                                if kind.get(load.name) in ("register", "SRAM"):
                                    found = found or load.name
                                elif load.name not in branch:
                                    following.append(load)
                if found or not following:
                    break
                frontier = following
            logic_unit[instance.name] = unit_of(found) if found else "layout cells"

        # Sum each workload by branch and by unit
        names = {name.replace("\\", ""): name for name in netlist.instances}
        by_branch = {workload: collections.defaultdict(lambda: [0.0, 0.0, 0.0]) for workload in WORKLOADS}
        by_unit = {workload: collections.defaultdict(lambda: [0.0, 0.0, 0.0]) for workload in WORKLOADS}
        cells_total = {}
        unmatched = 0
        for workload in WORKLOADS:
            total = 0.0
            for instance, (row, watts) in powers[workload].items():
                if row["cell"].startswith("RM_IHPSG13") or row["cell"].startswith("sg13g2_IOPad") \
                        or row["cell"].startswith("bondpad"):
                    continue
                total += watts
                name = names.get(instance)
                if name is None:
                    # Fill, antenna and corner cells are not in the netlist
                    if PHYSICAL.match(row["cell"]):
                        by_unit[workload]["fill and antenna cells"][2] += watts
                    else:
                        unmatched += 1
                    continue
                what = kind.get(name, "logic")
                internal = float(row["internal_w"])
                if what == "clock cell":
                    by_branch[workload][branch[name]][0] += watts
                elif what == "register" and name in branch:
                    by_branch[workload][branch[name]][1] += internal
                if what == "clock cell":
                    unit = "clock tree"
                elif what == "logic":
                    unit = logic_unit.get(name, "layout cells")
                else:
                    unit = unit_of(instance)
                column = {"clock cell": 0, "register": 1}.get(what, 2)
                by_unit[workload][unit][column] += watts
            cells_total[workload] = total
        if unmatched:
            raise NetlistError(f"{unmatched} instances of the power tables are not in the netlist")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"power branches: FAIL {error}")
        return 1

    lines = []
    lines.append("Standard-cell power by clock branch, mW at typical (clock cells: buffers, inverters,")
    lines.append("gates and muxes of the branch; registers: internal power of its registers, mostly clock pin)")
    for workload in ("idle", "half_load", "workload"):
        lines.append("")
        lines.append(f"  {TITLES[workload]}: standard cells {cells_total[workload] * 1e3:.3f} mW")
        lines.append(f"  {'branch':28s} {'registers':>9s} {'clock cells':>11s} {'registers':>10s} {'sum':>8s} {'share':>6s}")
        rows = sorted(by_branch[workload].items(), key=lambda item: -(item[1][0] + item[1][1]))
        clock_sum = 0.0
        for name, (clock, register, _) in rows:
            clock_sum += clock + register
            share = 100.0 * (clock + register) / cells_total[workload]
            lines.append(f"  {name:28s} {flops[name]:9d} {clock * 1e3:11.3f} {register * 1e3:10.3f} "
                         f"{(clock + register) * 1e3:8.3f} {share:5.1f}%")
        lines.append(f"  {'all branches':28s} {sum(flops.values()):9d} {'':11s} {'':10s} {clock_sum * 1e3:8.3f} "
                     f"{100.0 * clock_sum / cells_total[workload]:5.1f}%")
    lines.append("")
    lines.append("Standard-cell power by unit, mW at typical (clock cells, registers in full, other cells)")
    for workload in ("idle", "half_load", "workload"):
        lines.append("")
        lines.append(f"  {TITLES[workload]}")
        lines.append(f"  {'unit':28s} {'clock cells':>11s} {'registers':>10s} {'logic':>8s} {'sum':>8s}")
        rows = sorted(by_unit[workload].items(), key=lambda item: -sum(item[1]))
        for name, values in rows:
            lines.append(f"  {name:28s} {values[0] * 1e3:11.3f} {values[1] * 1e3:10.3f} {values[2] * 1e3:8.3f} "
                         f"{sum(values) * 1e3:8.3f}")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"power branches: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
