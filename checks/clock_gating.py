#!/usr/bin/env python3
# Share of flops behind clock gates

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, is_buffer, kit_liberty_files, read_liberty, trace_clock


def tied_open(netlist, gate):
    """Whether a clock gate's enable is a constant 1 through buffers, so that it gates nothing."""
    net = netlist.resolve(netlist.net(netlist.instances[gate], "GATE"))
    inverted = False
    for _ in range(20):
        if net in ("1'b1", "1'h1"):
            return not inverted
        if net not in netlist.drivers:
            return False
        driver, _ = netlist.drivers[net]
        if driver.cell.name.startswith("sg13g2_tiehi"):
            return not inverted
        if driver.cell.name.startswith("sg13g2_tielo"):
            return inverted
        through = is_buffer(driver.cell)
        if through is None:
            return False
        net = netlist.resolve(netlist.net(driver, through[0]))
        inverted ^= through[1]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--minimum", type=float, required=True, help="least gated share, percent")
    parser.add_argument("--report", help="file for the flops by clock root and gate")
    options = parser.parse_args()

    try:
        print(f"clock gating: reading {options.netlist}", flush=True)
        cells = read_liberty(kit_liberty_files())
        netlist = Netlist(options.netlist, cells)
        print(f"clock gating: {len(netlist.instances)} instances, tracing clock pins", flush=True)

        # Trace every flop, and every latch for the record
        by_path = collections.Counter()
        ungated_units = collections.Counter()
        gated = 0
        flops = 0
        tied = {}
        latches = 0
        for instance in netlist.instances.values():
            kind = instance.cell.sequential
            if instance.cell.clock_gate or kind is None:
                continue
            root, gates, inverted = trace_clock(netlist, instance)
            # A gate whose enable is tied high matches delay and gates nothing
            kept = []
            for gate in gates:
                if gate not in tied:
                    tied[gate] = tied_open(netlist, gate)
                if not tied[gate]:
                    kept.append(gate)
            gates = kept
            if kind == "latch":
                latches += 1
                continue
            flops += 1
            if gates:
                gated += 1
            else:
                ungated_units[".".join(instance.name.split(".")[:2])] += 1
            by_path[(root, gates[0] if gates else "-", "falling" if inverted else "rising")] += 1
    except (NetlistError, OSError) as error:
        print(f"clock gating: FAIL cannot trace the netlist: {error}")
        return 1

    if flops == 0:
        print("clock gating: FAIL no flops found")
        return 1

    # Write the flops by root and first gate
    lines = [f"{count:6d}  {root}  {gate}  {edge}" for (root, gate, edge), count in sorted(by_path.items())]
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("flops  root  gate  edge\n")
            handle.write("\n".join(lines) + "\n")
    ungated = collections.Counter()
    for (root, gate, edge), count in by_path.items():
        if gate == "-":
            ungated[(root, edge)] += count
    for (root, edge), count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"clock gating: {count} flops on {root} ({edge}) behind no gate")
    for unit, count in ungated_units.most_common():
        print(f"clock gating: {count} ungated flops in {unit}")

    share = 100.0 * gated / flops
    print(f"clock gating: {gated} of {flops} flops behind a clock gate ({share:.1f}%), "
          f"{latches} latches not counted")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < options.minimum:
        print(f"clock gating: FAIL {share:.1f}% is below the {options.minimum:.0f}% target")
        return 1
    print("clock gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
