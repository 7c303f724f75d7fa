#!/usr/bin/env python3
# Connections of an ECO layout

import argparse
import os
import sys


class InputError(Exception):
    pass


def read_list(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_nets(path, wanted_nets, wanted_cells):
    """Pins of the wanted nets, and the net on each pin of the wanted cells, from a DEF."""
    nets = {}
    pins = {}
    in_nets = False
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_nets:
                if words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 2:
                    raise InputError(f"{path} line {number}: unparsed net: {line.strip()}")
                statement = [words[1].replace("\\", ""), []]
                words = words[2:]
            elif statement is None:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    name, tokens = statement
                    statement = None
                    connections = []
                    for start in range(0, len(tokens), 4):
                        group = tokens[start:start + 4]
                        if len(group) != 4 or group[0] != "(" or group[3] != ")":
                            raise InputError(f"{path} line {number}: unparsed pins of net {name}")
                        connections.append((group[1].replace("\\", ""), group[2]))
                    if name in wanted_nets:
                        nets[name] = sorted(f"{cell}/{pin}" for cell, pin in connections)
                    for cell, pin in connections:
                        if cell in wanted_cells:
                            pins[f"{cell}/{pin}"] = name
                    break
                statement[1].append(word)
    if not in_nets:
        raise InputError(f"{path} has no NETS section")
    return nets, pins


def checkout_name(path, build):
    """A path relative to the checkout, under build/ when it lies in the build folder."""
    real = os.path.realpath(path)
    checkout = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    folders = [(os.path.realpath(build or os.path.join(checkout, "build")), "build"), (checkout, "")]
    for folder, prefix in folders:
        if os.path.commonpath([real, folder]) == folder:
            return os.path.join(prefix, os.path.relpath(real, folder))
    raise InputError(f"{path} lies outside the checkout and its build folder (give that folder as --build)")


def listing(def_path, used_path, rerouted_path):
    used = read_list(used_path)
    rerouted = read_list(rerouted_path)
    nets, pins = read_nets(def_path, set(rerouted), set(used))
    missing = [name for name in rerouted if name not in nets]
    if missing:
        raise InputError(f"{def_path} lacks the rerouted nets {', '.join(missing)}")
    lines = [f"used {name}" for name in used]
    lines += [f"pin {pin} {net}" for pin, net in sorted(pins.items())]
    lines += [f"net {name} {' '.join(nets[name])}" for name in sorted(rerouted)]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Used spares' pins and rerouted nets of an ECO layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    parser.add_argument("--rerouted", required=True, help="the ECO's list of rerouted nets")
    parser.add_argument("--output", help="write the listing here")
    parser.add_argument("--build", help="the build folder that holds the DEF, if not the checkout's build/")
    parser.add_argument("--compare", help="a listing that the layout must equal")
    options = parser.parse_args()

    try:
        print(f"connections: reading {options.def_path}", flush=True)
        lines = listing(options.def_path, options.used, options.rerouted)
        print(f"connections: {sum(line.startswith('pin ') for line in lines)} pins of "
              f"{sum(line.startswith('used ') for line in lines)} used spares, "
              f"{sum(line.startswith('net ') for line in lines)} rerouted nets")
        if options.output:
            source = checkout_name(options.def_path, options.build)
            with open(options.output, "w") as handle:
                handle.write(f"# Written by eco/eco1/connections.py from {source}\n")
                handle.write("\n".join(lines) + "\n")
        if options.compare:
            reference = [line for line in read_list(options.compare) if not line.startswith("#")]
            only_here = sorted(set(lines) - set(reference))
            only_there = sorted(set(reference) - set(lines))
            for line in only_there:
                print(f"connections: - {line}")
            for line in only_here:
                print(f"connections: + {line}")
            if only_here or only_there:
                print(f"connections: FAIL {len(only_there)} lines of {options.compare} differ "
                      f"from {len(only_here)} of the layout")
                return 1
            print(f"connections: PASS equal to {options.compare}")
    except InputError as error:
        print(f"connections: FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
