#!/usr/bin/env python3
# Pin activity from a net dump

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError, kit_liberty_files, read_liberty


def sta_name(name):
    """A flat instance name as the timer spells it, with brackets and dividers escaped."""
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def read_header(handle, scope):
    """Variables of one scope: net bit -> code, and the scope's own bus variables."""
    stack = []
    codes = {}
    buses = []
    header = []
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and ".".join(stack) == scope:
            width = int(words[2])
            code = words[3]
            name = words[4][1:] if words[4].startswith("\\") else words[4]
            if width == 1 and words[5] == "$end":
                codes[name] = code
            elif width == 1:
                codes[f"{name}{words[5]}"] = code
            else:
                buses.append(line)
        elif words[0] == "$timescale":
            timescale = " ".join(words[1:-1]) if words[-1] == "$end" else None
            if timescale != "1 ps":
                raise NetlistError(f"timescale {timescale}, expected 1 ps")
        elif words[0] == "$enddefinitions":
            return codes, buses
    raise NetlistError("no end of definitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True, help="dump of the chip's nets over the window")
    parser.add_argument("--scope", required=True, help="the chip's scope in the dump, dotted")
    parser.add_argument("--pins", required=True, help="dump of the cell pins, for the timer")
    parser.add_argument("--nets", required=True, help="table of each net's high, unknown and toggle counts")
    options = parser.parse_args()

    try:
        print(f"activity: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, read_liberty(kit_liberty_files()))
        with open(options.vcd) as source:
            codes, buses = read_header(source, options.scope)
            if not codes:
                raise NetlistError(f"no nets of scope {options.scope} in {options.vcd}")

            # Give every cell pin the code of its net
            pins = {}
            missing = 0
            for instance in netlist.instances.values():
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(bits):
                        if bit.startswith("1'b"):
                            continue
                        code = codes.get(netlist.resolve(bit))
                        if code is None:
                            missing += 1
                            continue
                        name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        pins.setdefault(instance.name, []).append((name, code))
            count = sum(len(entries) for entries in pins.values())
            print(f"activity: {count} cell pins on {len(codes)} dumped nets, {missing} pins on no dumped net",
                  flush=True)

            # Write the header with one scope per instance
            with open(options.pins, "w") as target:
                target.write("$timescale 1 ps $end\n$scope module chip $end\n")
                for port in netlist.ports:
                    if port in codes:
                        target.write(f"$var wire 1 {codes[port]} {port} $end\n")
                target.writelines(buses)
                for instance, entries in pins.items():
                    target.write(f"$scope module {sta_name(instance)} $end\n")
                    for name, code in entries:
                        target.write(f"$var wire 1 {code} {name} $end\n")
                    target.write("$upscope $end\n")
                target.write("$upscope $end\n$enddefinitions $end\n")

                # Copy the changes up to the end of the window, from time 0
                start = None
                now = 0
                value = {}
                since = {}
                high = {}
                unknown = {}
                toggles = {}
                for line in source:
                    if line.startswith("#"):
                        time = int(line[1:])
                        if start is None:
                            start = time
                        now = time - start
                        target.write(f"#{now}\n")
                        continue
                    if line.startswith("$dumpoff"):
                        break
                    target.write(line)
                    if line[0] in "01xXzZ":
                        code = line[1:].strip()
                        level = line[0].lower()
                    elif line[0] == "b":
                        continue
                    else:
                        continue
                    old = value.get(code)
                    if old is not None:
                        held = now - since[code]
                        if old == "1":
                            high[code] = high.get(code, 0) + held
                        elif old in "xz":
                            unknown[code] = unknown.get(code, 0) + held
                        if old != level:
                            toggles[code] = toggles.get(code, 0) + 1
                    value[code] = level
                    since[code] = now
                else:
                    raise NetlistError(f"no end of the window in {options.vcd}")
            if start is None or now == 0:
                raise NetlistError(f"empty window in {options.vcd}")

        # Close each net's last level at the end of the window
        with open(options.nets, "w") as table:
            table.write(f"# window {now} ps\nnet\thigh_ps\tunknown_ps\ttoggles\n")
            for name, code in sorted(codes.items()):
                level = value.get(code)
                high_time = high.get(code, 0) + (now - since[code] if level == "1" else 0)
                unknown_time = unknown.get(code, 0) + (now - since[code] if level in ("x", "z") else 0)
                table.write(f"{name}\t{high_time}\t{unknown_time}\t{toggles.get(code, 0)}\n")
        print(f"activity: window of {now / 1000.0:.1f} ns written to {options.pins}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"activity: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
