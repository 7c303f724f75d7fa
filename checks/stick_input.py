#!/usr/bin/env python3
# Copy of a netlist with one cell input stuck

import argparse
import re
import sys


def find_instance(text, instance):
    """The statement of an instance, whose name may be escaped."""
    name = re.escape(instance)
    return re.search(r"(?m)^\s*\w+\s+(?:\\" + name + r"\s|" + name + r"\b)\s*\((.*?)\);", text, re.S)


def pin_net(statement, pin):
    """The connection of one pin in an instance statement, or None."""
    found = [match for match in re.finditer(r"\.(\w+)\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", statement)
             if match.group(1) == pin]
    if len(found) != 1 or not found[0].group(2).strip():
        return None
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True, help="input pin that takes the constant")
    parser.add_argument("--value", required=True, choices=("0", "1"))
    parser.add_argument("--while-high", metavar="INSTANCE/PIN",
                        help="hold the pin at the value only while the net of this pin is 1")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    match = find_instance(text, options.instance)
    if match is None:
        print(f"stick input: FAIL no instance {options.instance} in {options.netlist}")
        return 1
    statement = match.group(0)
    found = pin_net(statement, options.pin)
    if found is None:
        print(f"stick input: FAIL {options.instance} has no connected pin {options.pin}")
        return 1
    net = found.group(2).strip()

    # Drive the pin from a new net, the constant alone or a mux on the condition
    driver = f"1'b{options.value}"
    extra = ""
    if options.while_high:
        condition_instance, _, condition_pin = options.while_high.rpartition("/")
        condition = find_instance(text, condition_instance)
        condition_found = pin_net(condition.group(0), condition_pin) if condition else None
        if condition_found is None:
            print(f"stick input: FAIL no connected pin {options.while_high} in {options.netlist}")
            return 1
        condition_net = condition_found.group(2).strip()
        stuck_net = f"stuck_{options.pin.lower()}_net"
        if re.search(r"\b" + stuck_net + r"\b", text):
            print(f"stick input: FAIL {options.netlist} already has a net {stuck_net}")
            return 1
        extra = (f" wire {stuck_net};\n"
                 f" assign {stuck_net} = {condition_net} ? 1'b{options.value} : {net} ;\n")
        driver = stuck_net
    changed = statement[:found.start()] + f".{options.pin}({driver})" + statement[found.end():]
    end = text.find("endmodule", match.end())
    if end < 0:
        print(f"stick input: FAIL no endmodule after {options.instance}")
        return 1
    text = text[:match.start()] + changed + text[match.end():end] + extra + text[end:]

    with open(options.out, "w") as handle:
        handle.write(text)
    when = f" while {condition_net} is 1" if options.while_high else ""
    print(f"stick input: wrote {options.out} with {options.instance}/{options.pin} cut off {net} "
          f"and held at {options.value}{when}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
