#!/usr/bin/env python3
# Root clock gate enables at scan out

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from capture_compare import read_capture, unload_order
from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty, trace_clock
from scan_chains import CHAINS


def short_name(gate):
    return gate.removeprefix("u_core.u_").removesuffix("_clock_gate.u_cell")


def capture_path(folder, name, seed):
    return os.path.join(folder, name, f"seed_{seed}.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the good netlist, whose chains the captures went through")
    parser.add_argument("--gate", action="append", required=True, help="root gate instance, repeated")
    parser.add_argument("--seed", action="append", required=True, type=int, help="pattern seed, repeated")
    parser.add_argument("--folder", required=True,
                        help="holds good/seed_N.txt and GATE/seed_N.txt, the capture with that gate's enable stuck")
    options = parser.parse_args()

    try:
        print(f"root gates: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        orders = {}
        for chain in range(CHAINS):
            orders[chain] = unload_order(netlist, chain)
            print(f"root gates: chain {chain}: {len(orders[chain][0])} flops in unload order", flush=True)

        # Sort the chained flops by the root gates on their clock in test mode
        behind = {gate: set() for gate in options.gate}
        for gate in options.gate:
            instance = netlist.instances.get(gate)
            if instance is None or not instance.cell.clock_gate:
                raise NetlistError(f"{gate} is not a clock gate of the netlist")
        for chain in range(CHAINS):
            for name in orders[chain][0].values():
                _, gates, _ = trace_clock(netlist, netlist.instances[name], test_mode=True)
                for gate in options.gate:
                    if gate in gates:
                        behind[gate].add(name)
        for gate in options.gate:
            print(f"root gates: {gate} clocks {len(behind[gate])} chained flops in test mode")
            if not behind[gate]:
                raise NetlistError(f"no chained flop is clocked through {gate}")

        # Read the good captures, which must be whole and known
        good = {}
        for seed in options.seed:
            path = capture_path(options.folder, "good", seed)
            header, chains, _ = read_capture(path)
            if int(header[0]) != seed:
                raise NetlistError(f"{path} holds seed {header[0]}, not {seed}")
            for chain in range(CHAINS):
                if chains[chain][0] != orders[chain][1]:
                    raise NetlistError(f"{path} chain {chain}: length, head flop and inversion {chains[chain][0]}, "
                                       f"{orders[chain][1]} in the netlist")
            unknown = sum(value not in "01" for chain in range(CHAINS) for value in chains[chain][1])
            if unknown:
                raise NetlistError(f"{path} holds {unknown} unknown bits")
            good[seed] = (header, chains)
    except (NetlistError, OSError, ValueError) as error:
        print(f"root gates: FAIL {error}")
        return 1

    # Compare the capture of each stuck copy with the good one of the same seed
    faults = []
    for gate in options.gate:
        caught = []
        for seed in options.seed:
            path = capture_path(options.folder, gate, seed)
            try:
                header, chains, _ = read_capture(path)
            except NetlistError as error:
                faults.append(str(error))
                continue
            if header != good[seed][0]:
                faults.append(f"{path} differs from the good run in seed, clocks or scan_en timing")
                continue
            differ = []
            for chain in range(CHAINS):
                order = orders[chain][0]
                for out, (want, got) in enumerate(zip(good[seed][1][chain][1], chains[chain][1])):
                    if got != want:
                        differ.append((chain, out, order.get(out)))
            at_gate = [entry for entry in differ if entry[2] in behind[gate]]
            line = f"root gates: {gate} seed {seed}: {len(differ)} bits differ"
            if differ:
                caught.append(seed)
                chain, out, name = (at_gate or differ)[0]
                line += (f", {len(at_gate)} of them at flops behind the gate, first "
                         f"{name or 'a shifted-in bit'} (chain {chain}, bit {out} out)")
            print(line, flush=True)
            print(f"FIGURE root_gate_{short_name(gate)}_seed_{seed}_differ {len(differ)}")
        if caught:
            print(f"root gates: {gate} is seen at scan out with pattern seeds {' '.join(map(str, caught))}")
        else:
            faults.append(f"{gate} with GATE stuck at 0 gives the good bits at every pattern seed "
                          f"({' '.join(map(str, options.seed))})")

    for fault in faults:
        print(f"root gates: FAIL {fault}")
    if faults:
        print("root gates: CHECK FAIL")
        return 1
    print("root gates: CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
