#!/usr/bin/env python3
# Scan capture compare

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty, trace_clock
from scan_chains import CHAINS, SAMPLE_AT, latch_pass, next_edge, shift_clocks, trace_chain

LISTED = 10

HEADER = re.compile(r"capture seed (\d+) load (\d+) unload (\d+) scan_en_after_fall_ns ([\d.]+)")
CHAIN = re.compile(r"chain (\d+) length (\d+) head_falling ([01]) invert ([01]) bits ([01xz]*)")
SRAM = re.compile(r"sram monitors (\d+) collisions (\d+) select_changes (\d+) undefined (\d+)")
UNDEFINED = re.compile(r"sram_undefined ([AB]) (\S.*)")
MONITOR_PREFIX = "checks_tb.dut."

# Cells of the SRAMs, into whose models the bench binds a monitor
SRAM_CELLS = "RM_IHPSG13_"


class Sram:
    """What the SRAM monitors of one run saw: their count, the read and write collisions and
    BIST select changes in the load, and the ports of macro instances whose read data was
    undefined at the capture."""

    def __init__(self, monitors, collisions, select_changes, undefined):
        self.monitors = monitors
        self.collisions = collisions
        self.select_changes = select_changes
        self.undefined = undefined


def monitor_instance(path):
    """The netlist instance of the macro whose model holds a monitor of this path."""
    if not path.startswith(MONITOR_PREFIX):
        raise NetlistError(f"SRAM monitor {path} is not under {MONITOR_PREFIX}")
    # Escaped names may keep their backslash and closing blank; the model and the monitor are the last two levels
    parts = path[len(MONITOR_PREFIX):].replace("\\", "").replace(" ", "").rsplit(".", 2)
    if len(parts) != 3:
        raise NetlistError(f"SRAM monitor {path} is not two levels below a macro instance")
    return parts[0]


def read_capture(path):
    """Header and bits of each chain of a capture file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    found = HEADER.fullmatch(lines[0]) if lines else None
    if not found:
        raise NetlistError(f"{path} has no capture header")
    header = found.groups()
    unload = int(found.group(3))
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        if line == "end" or SRAM.fullmatch(line):
            break
        found = CHAIN.fullmatch(line)
        if not found:
            raise NetlistError(f"{path} line {number} unparsed: {line[:100]}")
        chain, length, head_falling, invert, bits = found.groups()
        if len(bits) != unload:
            raise NetlistError(f"{path} chain {chain} holds {len(bits)} bits, {unload} expected")
        chains[int(chain)] = ((int(length), int(head_falling), int(invert)), bits)
    else:
        raise NetlistError(f"{path} is cut short, with no end line")
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return header, chains, read_sram(path, lines)


def read_sram(path, lines):
    """The SRAM monitors' line and the undefined ports below it, just before the end line."""
    found = None
    for number, line in enumerate(lines, 1):
        found = SRAM.fullmatch(line)
        if found:
            break
    if not found:
        raise NetlistError(f"{path} has no line of the SRAM monitors")
    monitors, collisions, select_changes, count = map(int, found.groups())
    undefined = set()
    for offset in range(count):
        line = lines[number + offset] if number + offset < len(lines) else ""
        port = UNDEFINED.fullmatch(line)
        if not port:
            raise NetlistError(f"{path} line {number + offset + 1} is not one of {count} undefined SRAM ports: "
                               f"{line[:100]}")
        undefined.add((monitor_instance(port.group(2)), port.group(1)))
    if number + count >= len(lines) or lines[number + count] != "end":
        raise NetlistError(f"{path}: the {count} undefined SRAM ports are not followed by the end line")
    if len(undefined) != count:
        raise NetlistError(f"{path} names an undefined SRAM port twice")
    return Sram(monitors, collisions, select_changes, frozenset(undefined))


def sram_macros(netlist):
    return sorted(name for name, instance in netlist.instances.items() if instance.cell.name.startswith(SRAM_CELLS))


def undefined_flops(netlist, sram):
    """Flops whose captured bit depends on undefined SRAM read data.

    Follows the data outputs of each undefined port forward through combinational
    cells and assigns to the first sequential elements, whatever input pin it reaches."""
    macros = set(sram_macros(netlist))
    if sram.monitors != len(macros):
        raise NetlistError(f"{sram.monitors} SRAM monitors ran, but the netlist holds {len(macros)} SRAMs")
    pending = []
    for name, port in sorted(sram.undefined):
        if name not in macros:
            raise NetlistError(f"undefined SRAM port {port} of {name}, which is no SRAM of the netlist")
        instance = netlist.instances[name]
        outputs = [bit for pin, bits in instance.pins.items() if re.sub(r"\[\d+\]$", "", pin) == f"{port}_DOUT"
                   for bit in bits]
        if not outputs:
            raise NetlistError(f"{name} has no {port}_DOUT pin")
        pending += outputs
    reached = set()
    visited = set(pending)
    while pending:
        net = pending.pop()
        loads = list(netlist.loads.get(net, []))
        loads += [(None, alias) for alias, source in netlist.aliases.items() if source == net]
        for instance, pin in loads:
            if instance is None:
                following = [pin]
            elif instance.cell.clock_gate:
                raise NetlistError(f"undefined SRAM read data reaches clock gate {instance.name}, which is not followed")
            elif instance.cell.sequential is not None:
                reached.add(instance.name)
                continue
            elif instance.cell.name.startswith("RM_IHPSG13_") or instance.cell.name.startswith("sg13g2_IOPad"):
                continue
            else:
                following = [netlist.net(instance, output) for output in instance.cell.outputs()
                             if instance.pins.get(output)]
            for net in following:
                if net not in visited:
                    visited.add(net)
                    pending.append(net)
    return reached


def unload_order(netlist, chain):
    """The flop whose captured bit comes out at each unload clock, and the chain's shift figures."""
    elements, inverted = trace_chain(netlist, chain)
    clocks, head_falling = shift_clocks(netlist, elements)

    # Take the edge at which each element passes data on
    steps = []
    for instance, _ in elements:
        if instance.cell.sequential == "flop":
            _, _, clock_inverted = trace_clock(netlist, instance, "CLK", test_mode=True)
            steps.append((next_edge, 0.5 if clock_inverted else 0.0))
        else:
            pin = "GATE_N" if "GATE_N" in instance.pins else "GATE"
            _, _, clock_inverted = trace_clock(netlist, instance, pin, test_mode=True)
            steps.append((latch_pass, 0.0 if (pin == "GATE") != clock_inverted else 0.5))

    # Follow each captured bit from the falling edge of the capture pulse, in clocks after the capture
    # edge. Every flop has captured by then, and scan_en is back at 1 for the edges after it.
    order = {}
    for index, (instance, _) in enumerate(elements):
        if instance.cell.sequential != "flop":
            continue
        time = 0.5
        for step, phase in steps[index + 1:]:
            time = step(time, phase)
        out = math.ceil(time - SAMPLE_AT)
        if out in order:
            raise NetlistError(f"chain {chain}: {order[out]} and {instance.name} both come out at clock {out}")
        order[out] = instance.name
    captured = clocks + int(head_falling)
    if sorted(order) != list(range(captured)):
        raise NetlistError(f"chain {chain}: {len(order)} flops do not fill the {captured} captured bits")
    return order, (clocks, int(head_falling), int(inverted))


def bit_name(order, out):
    return order[out] if out in order else f"shifted-in bit {out}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expected", required=True, help="bits of the run without delays")
    parser.add_argument("--actual", help="bits of the run with delays, compared with the expected bits")
    parser.add_argument("--unknown-max", type=int, help="most captured bits that may be unknown without delays")
    options = parser.parse_args()

    try:
        print(f"capture: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        orders = {}
        for chain in range(CHAINS):
            orders[chain] = unload_order(netlist, chain)
            print(f"capture: chain {chain}: {len(orders[chain][0])} flops in unload order", flush=True)
        print(f"capture: reading {options.expected}", flush=True)
        expected_header, expected, expected_sram = read_capture(options.expected)
        actual_header, actual, actual_sram = (None, None, None)
        if options.actual:
            print(f"capture: reading {options.actual}", flush=True)
            actual_header, actual, actual_sram = read_capture(options.actual)
        # Captured bits that the silicon leaves undefined are left out of the compare
        undefined = set()
        for name, sram in ((options.expected, expected_sram), (options.actual, actual_sram)):
            if sram is None:
                continue
            print(f"capture: {name}: {sram.monitors} SRAM monitors, {sram.collisions} read and write collisions "
                  f"and {sram.select_changes} BIST select changes in the load, {len(sram.undefined)} ports with "
                  f"undefined read data at the capture"
                  + "".join(f", {port} of {macro}" for macro, port in sorted(sram.undefined)), flush=True)
            undefined |= undefined_flops(netlist, sram)
    except (NetlistError, OSError, ValueError) as error:
        print(f"capture: FAIL {error}")
        return 1

    # Both runs must come from the same pattern and the same chains
    faults = []
    for chain in range(CHAINS):
        if expected[chain][0] != orders[chain][1]:
            faults.append(f"chain {chain}: length, head flop and inversion {expected[chain][0]} in "
                          f"{options.expected}, {orders[chain][1]} in the netlist")
    if actual is not None:
        if actual_header != expected_header:
            faults.append(f"the runs differ in seed, clocks or scan_en timing: {expected_header} and {actual_header}")
        for chain in range(CHAINS):
            if actual[chain][0] != expected[chain][0]:
                faults.append(f"chain {chain}: the runs differ in length, head flop or inversion")
        if actual_sram.undefined != expected_sram.undefined:
            faults.append("the runs differ in the SRAM ports whose read data is undefined at the capture")
    if faults:
        for fault in faults:
            print(f"capture: FAIL {fault}")
        return 1
    print(f"capture: seed {expected_header[0]}, {expected_header[2]} bits out of each chain")

    # Report the bits unknown without delays
    if actual is None:
        total = 0
        for chain in range(CHAINS):
            order = orders[chain][0]
            bits = expected[chain][1]
            unknown = [out for out, value in enumerate(bits) if value not in "01"]
            total += len(unknown)
            left_out = sum(name in undefined for name in order.values())
            print(f"capture: chain {chain}: {len(unknown)} of {len(order)} captured bits unknown without delays, "
                  f"{left_out} from undefined SRAM read data")
            print(f"FIGURE capture_chain_{chain}_undefined_sram {left_out}")
            for out in unknown[:LISTED]:
                print(f"capture:   {bit_name(order, out)} (bit {out} out) is {bits[out]}")
            if len(unknown) > LISTED:
                print(f"capture:   and {len(unknown) - LISTED} more")
            print(f"FIGURE capture_chain_{chain}_unknown {len(unknown)}")
            faults += [f"chain {chain}: {bit_name(order, out)} is unknown" for out in unknown if out not in order]
        print(f"capture: {total} captured bits unknown, which a run with delays must leave unknown or fail")
        if options.unknown_max is not None and total > options.unknown_max:
            faults.append(f"{total} captured bits unknown without delays, at most {options.unknown_max} allowed")
    else:
        # Compare every bit, skipping only those unknown in both runs
        for chain in range(CHAINS):
            order = orders[chain][0]
            expected_bits = expected[chain][1]
            actual_bits = actual[chain][1]
            compared = 0
            unknown = 0
            left_out = 0
            differ = []
            for out, (want, got) in enumerate(zip(expected_bits, actual_bits)):
                if want not in "01" and got not in "01":
                    unknown += 1
                    continue
                if order.get(out) in undefined:
                    left_out += 1
                    continue
                compared += out in order
                if got != want:
                    differ.append(out)
            shifted = len(expected_bits) - len(order)
            print(f"capture: chain {chain}: {compared} of {len(order)} captured bits compared, {unknown} unknown "
                  f"in both runs, {left_out} left out as undefined SRAM read data, and {shifted} shifted-in bits, "
                  f"{len(differ)} bits differ")
            for out in differ[:LISTED]:
                faults.append(f"chain {chain}: {bit_name(order, out)} (bit {out} out) is {expected_bits[out]} "
                              f"without delays and {actual_bits[out]} with delays")
            if len(differ) > LISTED:
                faults.append(f"chain {chain}: and {len(differ) - LISTED} more bits differ")
            print(f"FIGURE capture_chain_{chain}_compared {compared}")
            print(f"FIGURE capture_chain_{chain}_unknown_both {unknown}")
            print(f"FIGURE capture_chain_{chain}_undefined_sram {left_out}")
            print(f"FIGURE capture_chain_{chain}_differ {len(differ)}")

    for fault in faults:
        print(f"capture: FAIL {fault}")
    if faults:
        print("capture: CHECK FAIL")
        return 1
    print("capture: CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
