#!/usr/bin/env python3
# Layout SDF with the wires into some pins made slow

import argparse
import fnmatch
import re
import sys


def plain_name(name):
    """An SDF name with its escapes dropped."""
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of the routed layout")
    parser.add_argument("--sink", required=True, help="input pins at the end of the wires, INSTANCE/PIN, may hold * and ?")
    parser.add_argument("--delay", type=float, required=True, help="new wire delay in ns, rising and falling")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Find the wires into the sinks
    entry = re.compile(r"^(\s*\(INTERCONNECT (\S+) (\S+)) (.*)\)$")
    triple = f"({options.delay:.4f}:{options.delay:.4f}:{options.delay:.4f})"
    changed = []
    try:
        with open(options.sdf) as source, open(options.output, "w") as output:
            for line in source:
                found = entry.match(line.rstrip("\n"))
                if found and fnmatch.fnmatchcase(plain_name(found.group(3)), options.sink):
                    changed.append((found.group(2), plain_name(found.group(3)), found.group(4)))
                    line = f"{found.group(1)} {triple} {triple})\n"
                output.write(line)
    except OSError as error:
        print(f"capture bad SDF: FAIL {error}")
        return 1
    if not changed:
        print(f"capture bad SDF: FAIL no wire ends at {options.sink}")
        return 1
    for driver, sink, delays in changed:
        print(f"capture bad SDF: wire {driver} to {sink}, {delays} made {triple}")
    print(f"capture bad SDF: {len(changed)} wires changed, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
