#!/usr/bin/env python3
# Place of the ECO register in its scan chain

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from capture_compare import unload_order
from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty
from scan_chains import read_report, trace_chain


def read_used_spares(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="the layout's scan chain report")
    parser.add_argument("--used-spares", required=True, help="spare cells that the ECO connected")
    parser.add_argument("--args", required=True, help="plusargs file for the bench")
    options = parser.parse_args()

    try:
        print(f"eco register: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))

        # Find the one spare flop that the ECO used
        used = read_used_spares(options.used_spares)
        missing = [name for name in used if name not in netlist.instances]
        if missing:
            raise NetlistError(f"{', '.join(missing)} of {options.used_spares} not in the netlist")
        flops = [name for name in used if netlist.instances[name].cell.sequential == "flop"]
        if len(flops) != 1:
            raise NetlistError(f"{len(flops)} used spare flops in {options.used_spares}, expected 1")
        register = flops[0]
        print(f"eco register: {register} ({netlist.instances[register].cell.name}) from {options.used_spares}",
              flush=True)

        # Find its chain and place in the report
        reported = read_report(options.report)
        places = [(chain, index) for chain, names in reported.items()
                  for index, name in enumerate(names) if name == register]
        if len(places) != 1:
            raise NetlistError(f"{register} is named {len(places)} times in {options.report}, expected once")
        chain, index = places[0]
        length = len(reported[chain])
        print(f"eco register: flop {index + 1} of {length} from scan_in[{chain}] in the report, "
              f"{length - 1 - index} flops after it", flush=True)

        # Trace that chain in the netlist and hold it to the report
        elements, inverted = trace_chain(netlist, chain)
        traced = [instance.name for instance, _ in elements if instance.cell.sequential == "flop"]
        if traced != reported[chain]:
            differ = next((number for number, (left, right) in enumerate(zip(reported[chain], traced))
                           if left != right), min(len(traced), length))
            raise NetlistError(f"chain {chain} of the netlist differs from the report at flop {differ}")
        position = next(number for number, (instance, _) in enumerate(elements) if instance.name == register)
        after = elements[position + 1:]
        latches = sum(1 for instance, _ in after if instance.cell.sequential != "flop")

        # Take its bit of the unload as the capture check counts them, and the inversion from its output
        order, _ = unload_order(netlist, chain)
        bit = next(out for out, name in order.items() if name == register)
        invert = inverted ^ elements[position][1]
        print(f"eco register: chain {chain}, {len(after) - latches} flops and {latches} latches after it, "
              f"bit {bit} of the unload{', inverted' if invert else ''}", flush=True)
    except (NetlistError, OSError, ValueError) as error:
        print(f"eco register: FAIL {error}")
        return 1

    with open(options.args, "w") as handle:
        handle.write(f"+eco_register={register}\n+eco_chain={chain}\n+eco_bit={bit}\n+eco_invert={int(invert)}\n")
    print(f"eco register: wrote {options.args}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
