#!/usr/bin/env python3
# Layout SDF with one wire made slow

import argparse
import re
import sys


def sdf_name(name):
    """A netlist name as the SDF writes it, with every special character escaped."""
    instance, _, pin = name.rpartition("/")
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance) + "/" + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of the routed layout")
    parser.add_argument("--sink", required=True, help="input pin at the end of the wire, INSTANCE/PIN")
    parser.add_argument("--delay", type=float, required=True, help="new wire delay in ns, rising and falling")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Find the one wire into the sink
    entry = re.compile(r"^(\s*\(INTERCONNECT (\S+) " + re.escape(sdf_name(options.sink)) + r") (.*)\)$")
    triple = f"({options.delay:.4f}:{options.delay:.4f}:{options.delay:.4f})"
    changed = []
    try:
        with open(options.sdf) as source, open(options.output, "w") as output:
            for line in source:
                found = entry.match(line.rstrip("\n"))
                if found:
                    changed.append((found.group(2), found.group(3)))
                    line = f"{found.group(1)} {triple} {triple})\n"
                output.write(line)
    except OSError as error:
        print(f"capture bad SDF: FAIL {error}")
        return 1
    if len(changed) != 1:
        print(f"capture bad SDF: FAIL {len(changed)} wires end at {options.sink}, expected one")
        return 1
    driver, delays = changed[0]
    print(f"capture bad SDF: wire {driver} to {options.sink}, {delays} made {triple}, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
