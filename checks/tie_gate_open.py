#!/usr/bin/env python3
# Copy of a netlist with one clock gate's enable tied high

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="instance name of the clock gate cell")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Find the gate's instance statement and its enable connection
    name = re.escape("\\" + options.gate + " ")
    match = re.search(r"sg13g2_slgcp_1\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        print(f"tie gate: FAIL no clock gate {options.gate} in {options.netlist}")
        return 1
    statement = match.group(0)
    changed, count = re.subn(r"\.GATE\(\s*[^)]*\)", ".GATE(1'b1)", statement)
    if count != 1:
        print(f"tie gate: FAIL {options.gate} has {count} enable connections")
        return 1

    with open(options.out, "w") as handle:
        handle.write(text.replace(statement, changed))
    print(f"tie gate: wrote {options.out} with the enable of {options.gate} tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
