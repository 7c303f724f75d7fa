#!/usr/bin/env python3
"""Netlist copy with pads as wires."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\\\S+|[\w$]\S*)\s*\(((?:[^;]|\n)*?)\);\s*\n", re.MULTILINE)
INSTANCE_NAMES = re.compile(r"^\s*sg13g2_IOPad\w+\s+(\\\S+|[\w$]\S*)\s*\(", re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop", action="append", default=[], help="pads to leave out, * and ? allowed")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    args = parser.parse_args()
    text = open(args.source).read()
    counts = {"input": 0, "output": 0, "dropped": 0, "supply": 0}
    assigns = []

    # Make each pad the wire that its Liberty function says it is
    # The equivalence checker takes pad cells for black boxes, so an input held
    # at a port would not reach the core through its pad.
    def replace(match):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in args.drop):
            counts["dropped"] += 1
            return ""
        if master.startswith("sg13g2_IOPadIn") and pins.get("p2c") and pins.get("pad"):
            counts["input"] += 1
            assigns.append(f"  assign {pins['p2c']} = {pins['pad']} ;\n")
            return ""
        if master.startswith("sg13g2_IOPadOut") and pins.get("c2p") and pins.get("pad"):
            counts["output"] += 1
            assigns.append(f"  assign {pins['pad']} = {pins['c2p']} ;\n")
            return ""
        if master.startswith("sg13g2_IOPadIn") and not pins.get("p2c"):
            counts["dropped"] += 1
            return ""
        counts["supply"] += 1
        return match.group(0)

    # Replace the pads, with the assigns last, after every wire is declared
    result = INSTANCE.sub(replace, text)
    end = result.rfind("endmodule")
    result = result[:end] + "".join(assigns) + result[end:]

    # Take removed outputs out of the port list, keeping them as wires
    for port in args.remove_port:
        header_end = result.index(");")
        header, body = result[:header_end], result[header_end:]
        header, removed = re.subn(r",\s*" + re.escape(port) + r"\b(?=\s*(,|$))", "", header)
        body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                                 r"\1wire\2", body, count=1, flags=re.MULTILINE)
        if not (removed and declared):
            print(f"bypass pads: output {port} not found in {args.source}", file=sys.stderr)
            return 1
        result = header + body

    if counts["input"] + counts["output"] == 0:
        print(f"bypass pads: no pad found in {args.source}", file=sys.stderr)
        return 1
    if args.drop and not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern.replace("[", "[[]"))
                             for name in INSTANCE_NAMES.findall(text) for pattern in args.drop):
        print(f"bypass pads: {' '.join(args.drop)} matches no pad in {args.source}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.write(result)
    print(f"bypass pads: {args.target} has {counts['input']} input and {counts['output']} output pads as wires, "
          f"{counts['dropped']} left out and {counts['supply']} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
