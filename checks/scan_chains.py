#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, is_buffer, kit_liberty_files, read_liberty, trace_clock

CHAINS = 4

# Spare cells stay off the chains, tied off until an ECO uses them
# A spare flop that an ECO lists as used must be on a chain like any other flop.
SPARE_CELLS = "spare_*"

# Scan data is applied 5 ns and scan_out sampled 38 ns after a rising edge of the 40 ns shift clock
APPLY_AT = 5.0 / 40.0
SAMPLE_AT = 38.0 / 40.0


def next_edge(time, phase):
    """First instant after time at which a clock of the given phase rises."""
    edge = math.floor(time - phase) + 1 + phase
    return edge if edge > time else edge + 1


def latch_pass(time, opens):
    """When data that arrives at time leaves a latch open from opens to opens + 0.5 in each cycle."""
    offset = (time - opens) % 1.0
    if offset < 0.5:
        return time
    return time + (1.0 - offset)


def successors(netlist, net):
    """Scan inputs and pads that a net reaches through buffers, with the inversion on the way."""
    found = []
    pending = [(net, False)]
    visited = {net}
    while pending:
        net, inverted = pending.pop()
        reached = list(netlist.loads.get(net, []))
        reached += [(None, alias) for alias, source in netlist.aliases.items() if source == net]
        for instance, pin in reached:
            if instance is None:
                if pin not in visited:
                    visited.add(pin)
                    pending.append((pin, inverted))
                continue
            cell = instance.cell
            through = is_buffer(cell)
            if cell.name.startswith("sg13g2_IOPad"):
                if instance.name.startswith("g_scan[") and instance.name.endswith("u_pad_out") and pin == "c2p":
                    found.append((instance, inverted))
            elif instance.name.startswith("scan_out_gate_") and pin == "A":
                # Pass the gate that test_mode opens before each scan output pad
                output = netlist.net(instance, cell.outputs()[0])
                if output not in visited:
                    visited.add(output)
                    pending.append((output, inverted))
            elif through is not None and pin == through[0]:
                output = netlist.net(instance, cell.outputs()[0])
                if output not in visited:
                    visited.add(output)
                    pending.append((output, inverted ^ through[1]))
            elif pin == "SCD" or (cell.sequential == "latch" and not cell.clock_gate and pin == "D"):
                found.append((instance, inverted))
    return found


def trace_chain(netlist, chain):
    """Follow one chain from its input pad to its output pad."""
    in_pad = netlist.instances.get(f"g_scan[{chain}].u_pad_in")
    out_name = f"g_scan[{chain}].u_pad_out"
    if in_pad is None or out_name not in netlist.instances:
        raise NetlistError(f"no scan pads of chain {chain}")
    net = netlist.net(in_pad, "p2c")
    elements = []
    inverted = False
    seen = set()
    while True:
        reached = successors(netlist, net)
        if len(reached) != 1:
            names = ", ".join(instance.name for instance, _ in reached) or "nothing"
            where = elements[-1][0].name if elements else in_pad.name
            raise NetlistError(f"chain {chain}: {where} reaches {len(reached)} scan inputs ({names})")
        instance, flipped = reached[0]
        inverted ^= flipped
        if instance.name == out_name:
            return elements, inverted
        if instance.name in seen:
            raise NetlistError(f"chain {chain} loops at {instance.name}")
        seen.add(instance.name)
        elements.append((instance, inverted))
        net = netlist.net(instance, "Q")


def shift_clocks(netlist, elements):
    """Shift clocks from scan_in to scan_out, by the edges at which each element takes its data,
    and whether the first element takes scan_in at a falling edge."""
    time = APPLY_AT
    head_falling = None
    for instance, _ in elements:
        cell = instance.cell
        if cell.sequential == "flop":
            root, _, inverted = trace_clock(netlist, instance, "CLK", test_mode=True)
            if root != "core_clk":
                raise NetlistError(f"{instance.name} is clocked from {root} in shift, not core_clk")
            time = next_edge(time, 0.5 if inverted else 0.0)
        else:
            pin = "GATE_N" if "GATE_N" in instance.pins else "GATE"
            root, _, inverted = trace_clock(netlist, instance, pin, test_mode=True)
            if root != "core_clk":
                raise NetlistError(f"{instance.name} is clocked from {root} in shift, not core_clk")
            open_high = (pin == "GATE") != inverted
            time = latch_pass(time, 0.0 if open_high else 0.5)
        if head_falling is None:
            head_falling = cell.sequential == "flop" and time % 1.0 == 0.5 or cell.sequential != "flop" and open_high
    return math.ceil(time - SAMPLE_AT), bool(head_falling)


def read_report(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) >= 4 and words[0] == "chain" and words[2] in ("flop", "lockup"):
                chain = int(words[1])
                if chain not in chains:
                    raise NetlistError(f"{path} line {number}: chain {chain}")
                if words[2] == "flop":
                    chains[chain].append(words[3])
            elif words:
                raise NetlistError(f"{path} line {number} unparsed: {line.strip()}")
    return chains


def read_used(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the flow's chain report, to compare with the netlist")
    parser.add_argument("--used", help="spare cells that an ECO has connected, one a line")
    parser.add_argument("--args", required=True, help="plusargs file for the shift bench")
    options = parser.parse_args()

    try:
        print(f"scan chains: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        reported = read_report(options.report) if options.report else None
        used = read_used(options.used) if options.used else set()
        unknown = sorted(name for name in used
                         if name not in netlist.instances or not fnmatch.fnmatchcase(name, SPARE_CELLS))
        if unknown:
            raise NetlistError(f"{options.used} names {', '.join(unknown)}, not spare cells of the netlist")
        plusargs = []
        total = 0
        chained = set()
        for chain in range(CHAINS):
            elements, inverted = trace_chain(netlist, chain)
            flops = [instance.name for instance, _ in elements if instance.cell.sequential == "flop"]
            latches = len(elements) - len(flops)
            clocks, head_falling = shift_clocks(netlist, elements)
            total += len(flops)
            chained.update(flops)
            print(f"scan chains: chain {chain} holds {len(flops)} flops and {latches} latches, "
                  f"{clocks} shift clocks{', inverting' if inverted else ''}"
                  f"{', first flop on the falling edge' if head_falling else ''}", flush=True)
            if reported is not None and reported[chain] != flops:
                differ = next((index for index, (left, right) in enumerate(zip(reported[chain], flops))
                               if left != right), min(len(flops), len(reported[chain])))
                raise NetlistError(f"chain {chain} differs from the report at flop {differ} "
                                   f"({len(reported[chain])} flops reported)")
            plusargs += [f"+scan_length_{chain}={clocks}", f"+scan_invert_{chain}={int(inverted)}",
                         f"+scan_flops_{chain}={len(flops)}", f"+scan_head_falling_{chain}={int(head_falling)}"]
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # Leave out the spare flops that no ECO uses, which the flow places after stitching and ties off
    spare_flops = {name for name, instance in netlist.instances.items()
                   if instance.cell.sequential == "flop" and fnmatch.fnmatchcase(name, SPARE_CELLS)}
    used_flops = sorted(spare_flops & used)
    spares = len(spare_flops) - len(used_flops)
    flops = netlist.count("flop") - spares
    print(f"scan chains: {total} of {flops} flops on the chains, {spares} spare flops left out"
          f"{f', {len(used_flops)} used by an ECO counted' if options.used else ''}")
    for name in used_flops:
        if name not in chained:
            print(f"scan chains: FAIL used spare flop {name} is on no chain")
            return 1
    if total > flops:
        print(f"scan chains: FAIL the chains hold {total - flops} flops more than the netlist has outside "
              f"the spares left out")
        return 1
    if total != flops:
        print(f"scan chains: FAIL {flops - total} flops are on no chain")
        return 1
    if reported is not None:
        print(f"scan chains: the chains match {options.report}")
    with open(options.args, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
