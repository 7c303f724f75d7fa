#!/usr/bin/env python3
# Copy of a netlist with one cell output stuck

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True, help="output pin whose net is driven by the constant")
    parser.add_argument("--value", required=True, choices=("0", "1"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Find the instance statement, whose name may be escaped
    name = re.escape(options.instance)
    match = re.search(r"(?m)^\s*\w+\s+(?:\\" + name + r"\s|" + name + r"\b)\s*\((.*?)\);", text, re.S)
    if match is None:
        print(f"stick output: FAIL no instance {options.instance} in {options.netlist}")
        return 1
    statement = match.group(0)

    # Cut the pin off its net and drive the net from the constant
    pins = list(re.finditer(r"\.(\w+)\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", statement))
    found = [pin for pin in pins if pin.group(1) == options.pin]
    if len(found) != 1 or not found[0].group(2).strip():
        print(f"stick output: FAIL {options.instance} has no connected pin {options.pin}")
        return 1
    net = found[0].group(2).strip()
    changed = statement[:found[0].start()] + f".{options.pin}()" + statement[found[0].end():]
    end = text.find("endmodule", match.end())
    if end < 0:
        print(f"stick output: FAIL no endmodule after {options.instance}")
        return 1
    text = (text[:match.start()] + changed + text[match.end():end]
            + f" assign {net} = 1'b{options.value};\n" + text[end:])

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"stick output: wrote {options.out} with {options.instance}/{options.pin} cut off and {net} "
          f"held at {options.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
