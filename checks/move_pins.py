#!/usr/bin/env python3
# Copy of a netlist with one pin of some cells moved to another net

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stick_input import find_instance, pin_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", action="append", required=True, help="cell whose pin moves, repeated")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to-net-of", required=True, metavar="INSTANCE/PIN",
                        help="the pin whose net the moved pins join")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Find the net to join
    target_instance, _, target_pin = options.to_net_of.rpartition("/")
    target = find_instance(text, target_instance)
    found = pin_net(target.group(0), target_pin) if target else None
    if found is None:
        print(f"move pins: FAIL no connected pin {options.to_net_of} in {options.netlist}")
        return 1
    net = found.group(2).strip()
    print(f"move pins: {options.to_net_of} is on net {net}")

    # Reconnect the pin of each instance
    for instance in options.instance:
        match = find_instance(text, instance)
        found = pin_net(match.group(0), options.pin) if match else None
        if found is None:
            print(f"move pins: FAIL {instance} has no connected pin {options.pin} in {options.netlist}")
            return 1
        statement = match.group(0)
        old = found.group(2).strip()
        changed = statement[:found.start()] + f".{options.pin}({net} )" + statement[found.end():]
        text = text[:match.start()] + changed + text[match.end():]
        print(f"move pins: {instance}/{options.pin} moved from {old} to {net}")

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"move pins: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
