#!/usr/bin/env python3
# Clock edges at the registers of each gated branch in the idle window

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, clock_pin, kit_liberty_files, read_liberty
from power_branches import clock_chain


def read_toggles(path):
    toggles = {}
    window = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# window"):
                window = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                continue
            if len(fields) != 4:
                raise NetlistError(f"unparsed line in {path}: {line.strip()}")
            toggles[fields[0]] = int(fields[3])
    if window is None or not toggles:
        raise NetlistError(f"{path} has no window or no nets")
    return window, toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="the idle window's table of net toggles")
    parser.add_argument("--running", required=True,
                        help="the one root-level gate whose registers see core_clk at idle; every other gate's must not, "
                        "those of the load clock's gates included")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        print(f"idle clocks: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        window_ps, toggles = read_toggles(options.nets)
        print(f"idle clocks: window of {window_ps / 1000:.1f} ns, {len(toggles)} nets", flush=True)
        gate = options.running
        if gate not in netlist.instances or not netlist.instances[gate].cell.clock_gate:
            raise NetlistError(f"no clock gate {gate} in the netlist")

        # Count the edges at each register's clock pin, by its root-level gate
        registers = collections.Counter()
        clocked = collections.Counter()
        edges = collections.Counter()
        worst = {}
        closed_registers = 0
        running_registers = 0
        running_edges = 0
        for instance in netlist.instances.values():
            cell = instance.cell
            if cell.sequential is None or cell.clock_gate:
                continue
            port, chain = clock_chain(netlist, instance, clock_pin(cell))
            gates = [name for name in chain if netlist.instances[name].cell.clock_gate]
            # The load clock runs at idle, and only its gated registers are judged
            if port != "core_clk" and not (port == "load_clk" and gates):
                continue
            net = netlist.resolve(netlist.net(instance, clock_pin(cell)))
            plain = net.replace("\\", "").strip()
            if plain not in toggles and net not in toggles:
                raise NetlistError(f"clock net {net} of {instance.name} is not in the activity table")
            count = toggles.get(plain, toggles.get(net)) // 2
            # Leaf gates that synthesis inferred are named by the root above them
            roots = [name for name in gates if name.endswith("_clock_gate.u_cell")]
            branch = roots[0] if roots else ("leaf gates alone" if gates else "no gate")
            if branch == options.running:
                running_registers += 1
                running_edges = max(running_edges, count)
            else:
                closed_registers += 1
            registers[branch] += 1
            edges[branch] += count
            if count:
                clocked[branch] += 1
                if count > worst.get(branch, (0, ""))[0]:
                    worst[branch] = (count, instance.name)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"idle clocks: FAIL {error}")
        return 1

    # Write the table and judge it
    lines = [f"idle window {window_ps / 1000:.1f} ns",
             f"{'root-level gate':60s} {'registers':>9s} {'clocked':>8s} {'edges':>9s}"]
    for branch in sorted(registers):
        lines.append(f"{branch:60s} {registers[branch]:9d} {clocked[branch]:8d} {edges[branch]:9d}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}")

    failed = False
    if closed_registers == 0:
        print("idle clocks: FAIL no core register is behind a gate that closes")
        failed = True
    if running_registers == 0 or running_edges == 0:
        print(f"idle clocks: FAIL the registers below {options.running} see no clock, so the window shows nothing")
        failed = True
    for branch in sorted(registers):
        if branch == options.running or not clocked[branch]:
            continue
        count, name = worst[branch]
        print(f"idle clocks: FAIL {clocked[branch]} registers below {branch} are clocked at idle "
              f"(most: {count} edges at {name})")
        failed = True
    print(f"FIGURE idle_clocked_gated_registers {sum(clocked[b] for b in registers if b != options.running)}")
    print(f"idle clocks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
