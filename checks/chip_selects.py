#!/usr/bin/env python3
# SRAM chip selects in the idle and half-load windows

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty

# Banks whose membership fields each membership memory holds
MEMBERSHIP_BANKS = {0: {0, 1, 2}, 1: {3, 4}, 2: {5, 6, 7}}
CONFIG = 0x03


def read_nets(path):
    nets = {}
    window = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# window"):
                window = int(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "net":
                continue
            if len(words) != 4:
                raise NetlistError(f"{path} line {number} unparsed")
            nets[words[0]] = (int(words[1]), int(words[2]), int(words[3]))
    if window is None or window <= 0:
        raise NetlistError(f"{path} gives no window")
    return nets, window


def bank_enable(path):
    """Bank enable field of the CONFIG write in a case's register file."""
    enables = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 32 == CONFIG:
                enables.append(value >> 16 & 0xFF)
    if len(enables) != 1:
        raise NetlistError(f"{path} writes CONFIG {len(enables)} times")
    return enables[0]


def selects(netlist):
    """Each SRAM's chip select pins: (memory label, pin, net)."""
    found = []
    for instance in netlist.instances.values():
        if not instance.cell.name.startswith("RM_IHPSG13_"):
            continue
        match = re.search(r"g_(bank|membership)\[(\d+)\]", instance.name)
        if not match:
            raise NetlistError(f"SRAM {instance.name} is neither a bank nor a membership memory")
        label = ("bank" if match.group(1) == "bank" else "M") + match.group(2)
        for pin in ("A_MEN", "B_MEN"):
            if pin in instance.pins:
                found.append((label, pin, netlist.resolve(netlist.net(instance, pin))))
    if len(found) != 3 + 2 * 8:
        raise NetlistError(f"found {len(found)} chip select pins, expected 19 on 11 SRAMs")
    return found


def judge(name, pins, nets, window, quiet):
    """Print each select's duty and fail the ones in quiet that are ever asserted or unknown."""
    failures = []
    for label, pin, net in sorted(pins):
        if net.startswith("1'b"):
            high, unknown, toggles = (window if net == "1'b1" else 0), 0, 0
        elif net in nets:
            high, unknown, toggles = nets[net]
        else:
            raise NetlistError(f"{label} {pin} net {net} is not in the {name} dump")
        state = f"asserted {100.0 * high / window:5.1f}% of the window, {toggles} toggles"
        if unknown:
            state += f", unknown {100.0 * unknown / window:.1f}%"
        must_rest = label in quiet
        print(f"chip selects: {name:9s} {label:6s} {pin}  {state}{'  (must rest)' if must_rest else ''}")
        if must_rest and (high > 0 or unknown > 0):
            failures.append(f"{name}: {label} {pin} is {'asserted' if high else 'unknown'} in the window")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--idle", required=True, help="net table of the idle window")
    parser.add_argument("--half-load", required=True, help="net table of the half-load window")
    parser.add_argument("--half-load-registers", required=True, help="register file of the half-load case")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        pins = selects(netlist)
        everything = {label for label, _, _ in pins}

        # Nothing is selected at idle
        nets, window = read_nets(options.idle)
        failures = judge("idle", pins, nets, window, everything)

        # Unused banks, and a membership memory that holds only unused banks, rest at half load
        enable = bank_enable(options.half_load_registers)
        unused = {bank for bank in range(8) if not enable >> bank & 1}
        print(f"chip selects: half load enables banks {sorted(set(range(8)) - unused)}")
        quiet = {f"bank{bank}" for bank in unused}
        quiet |= {f"M{memory}" for memory, banks in MEMBERSHIP_BANKS.items() if banks <= unused}
        nets, window = read_nets(options.half_load)
        failures += judge("half load", pins, nets, window, quiet)
    except (NetlistError, OSError, ValueError) as error:
        print(f"chip selects: FAIL {error}")
        return 1

    for failure in failures:
        print(f"chip selects: FAIL {failure}")
    if failures:
        return 1
    print("chip selects: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
