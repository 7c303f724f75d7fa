#!/usr/bin/env python3
"""Clock insertion delay and skew by domain and by gated branch, and the SRAMs' BIST clocks."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict

COLUMNS = ["pad", "branch", "inverted", "sink", "late_ns", "early_ns"]
MODES = ("func", "test")
ROOT_GATE = "root gate input"
MEMORY = re.compile(r"# memory (\S+): (\S+(?: \S+)*)")
COMPARATOR = re.compile(r"# comparator (\S+)")
TIED = re.compile(r"# clock pins tied off: (\d+)")
UNCLOCKED = re.compile(r"# clock pins without a clock: (\d+)")
# SRAM clock pins by port: A_CLK is port A's functional clock, A_BIST_CLK its BIST clock
MEMORY_PIN = re.compile(r"(?P<port>[A-Z])_(?P<bist>BIST_)?CLK")

# Pad of each domain by mode, as the end of the pad's instance name
PADS = {
    "func": {"core": "core_clk", "load": "load_clk", "spi": "spi_sclk"},
    "test": {"core": "core_clk", "load": "core_clk", "spi": "core_clk"},
}
DOMAIN_NAMES = {"core": "core", "load": "load", "spi": "SPI"}
REQUIRED = ["core", "load", "SPI", "SPI inverted"]
DOMAIN_ORDER = ["core", "core inverted", "load", "load inverted", "SPI", "SPI inverted"]


def fail(message):
    print(f"Clock skew: FAIL {message}", file=sys.stderr)
    raise SystemExit(1)


def domain_of(branch):
    if "u_load_clock_mux" in branch:
        return "load"
    if "u_spi_clock_mux" in branch:
        return "spi"
    return "core"


def load(path, mode, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    # Check the title, the column header and the closing count
    if not lines or not lines[0].startswith("#"):
        fail(f"{path}: no title line naming the mode, corner and parasitics")
    title = lines[0].lstrip("# ")
    named = re.search(r"mode (\S+), corner (\S+),.*parasitics (.+)$", title)
    if not named:
        fail(f"{path}: unparsed title line: {lines[0]}")
    if named.group(1) != mode or named.group(2) != corner:
        fail(f"{path}: holds mode {named.group(1)} at {named.group(2)}, given as {mode} at {corner}")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    tied = TIED.fullmatch(lines[-2]) if len(lines) > 3 else None
    closing = UNCLOCKED.fullmatch(lines[-1])
    if not closing or not tied:
        fail(f"{path}: no closing counts of clock pins tied off and without a clock, the table may be cut short")

    # Read the sinks, the SRAMs' clock pins and the comparator's registers
    rows = []
    memories = {}
    comparators = []
    for number, text in enumerate(lines[2:-2], start=3):
        if text.startswith("#"):
            memory = MEMORY.fullmatch(text)
            comparator = COMPARATOR.fullmatch(text)
            if memory:
                memories[memory.group(1)] = memory.group(2).split()
            elif comparator:
                comparators.append(comparator.group(1))
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: unparsed line: {text}")
        row = dict(zip(COLUMNS, fields))
        try:
            late = float(row["late_ns"])
            early = float(row["early_ns"])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {text}")
        if not (math.isfinite(late) and math.isfinite(early)) or row["inverted"] not in ("0", "1") or not row["pad"]:
            fail(f"{path}:{number}: unparsed line: {text}")
        row["inverted"] = row["inverted"] == "1"
        row["late"] = late
        row["early"] = early
        row["arrival"] = (late + early) / 2.0
        rows.append(row)
    if not any(row["branch"] != ROOT_GATE for row in rows):
        fail(f"{path}: no sinks")
    counts = {"tied": int(tied.group(1)), "unclocked": int(closing.group(1))}
    return named.group(3), counts, rows, memories, comparators


def line(name, arrivals, reference=None):
    text = (f"  {name:<58} {len(arrivals):>6} {min(arrivals):8.3f} {statistics.mean(arrivals):8.3f} "
            f"{max(arrivals):8.3f} {max(arrivals) - min(arrivals):8.3f}")
    if reference is not None:
        text += f" {statistics.mean(arrivals) - reference:+8.3f}"
    return text


def memory_ports(path, rows, memories, comparators):
    """Pair each SRAM port's functional and BIST clock pins, and find the comparator's registers."""
    sinks = {row["sink"]: row for row in rows if row["branch"] != ROOT_GATE}
    if not memories:
        fail(f"{path}: names no SRAM, so it holds no BIST clock pin")
    for sink in sinks:
        instance, _, pin = sink.rpartition("/")
        named = MEMORY_PIN.fullmatch(pin)
        if named and named.group("bist") and instance not in memories:
            fail(f"{path}: {sink} is a BIST clock pin of an SRAM that the table does not name")

    ports = []
    for memory in sorted(memories, key=natural):
        clocks = defaultdict(dict)
        for pin in memories[memory]:
            named = MEMORY_PIN.fullmatch(pin)
            if not named:
                fail(f"{path}: clock pin {pin} of {memory} is neither a functional clock (A_CLK) nor a BIST clock (A_BIST_CLK)")
            clocks[named.group("port")]["bist" if named.group("bist") else "functional"] = pin
        for port in sorted(clocks):
            for kind, example in (("functional", f"{port}_CLK"), ("bist", f"{port}_BIST_CLK")):
                label = "BIST" if kind == "bist" else kind
                if kind not in clocks[port]:
                    fail(f"{path}: {memory} has no {label} clock pin {example} beside port {port}'s other clock")
                if f"{memory}/{clocks[port][kind]}" not in sinks:
                    fail(f"{path}: no arrival at the {label} clock pin {memory}/{clocks[port][kind]}")
            ports.append((memory, port, sinks[f"{memory}/{clocks[port]['functional']}"],
                          sinks[f"{memory}/{clocks[port]['bist']}"]))

    if not comparators:
        fail(f"{path}: names no BIST comparator register")
    missing = [pin for pin in comparators if pin not in sinks]
    if missing:
        fail(f"{path}: no arrival at {len(missing)} of the {len(comparators)} BIST comparator registers, "
             f"first {missing[0]}")
    return ports, [sinks[pin] for pin in comparators]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def memory_table(path, rows, memories, comparators):
    ports, registers = memory_ports(path, rows, memories, comparators)
    late = [row["late"] for row in registers]
    comparator = statistics.mean(late)
    text = ["SRAM clock pins against the BIST comparator, late arrival in ns, from which setup launches",
            "BIST-func early is the same difference at early arrival, BIST-comp is from the comparator's mean",
            f"  {'memory':<48} {'port':>4} {'functional':>10} {'BIST':>8} {'BIST-func':>9} "
            f"{'BIST-func early':>15} {'BIST-comp':>9}"]
    later = []
    for memory, port, functional, bist in ports:
        difference = bist["late"] - functional["late"]
        if difference > 0:
            later.append((difference, f"{memory} port {port}"))
        text.append(f"  {memory:<48} {port:>4} {functional['late']:10.3f} {bist['late']:8.3f} {difference:+9.3f} "
                    f"{bist['early'] - functional['early']:+15.3f} {bist['late'] - comparator:+9.3f}")
    text.append(f"  BIST comparator, {len(registers)} registers: min {min(late):.3f}, mean {comparator:.3f}, "
                f"max {max(late):.3f}")
    if later:
        worst = max(later, key=lambda item: item[0])
        text.append(f"  BIST clock later than the functional clock at {len(later)} of {len(ports)} ports, "
                    f"by up to {worst[0]:.3f} ns ({worst[1]})")
    else:
        text.append(f"  BIST clock no later than the functional clock at every one of {len(ports)} ports")
    return text


def summary(mode, corner, path):
    parasitics, counts, rows, memories, comparators = load(path, mode, corner)
    domains = defaultdict(list)
    branches = defaultdict(list)
    gates = []
    for row in rows:
        if row["branch"] == ROOT_GATE:
            gates.append(row["arrival"])
            continue

        # Check that the trace ends at the pad of its domain
        domain = domain_of(row["branch"])
        if not row["pad"].endswith(PADS[mode][domain]):
            fail(f"{path}: {row['sink']} of the {domain} domain traces to {row['pad']}, "
                 f"not the {PADS[mode][domain]} pad of {mode} mode")
        name = DOMAIN_NAMES[domain] + (" inverted" if row["inverted"] else "")
        domains[name].append(row["arrival"])
        branch = row["branch"] or "(ungated)"
        if row["inverted"]:
            branch += " (inverted)"
        branches[(row["pad"], branch)].append(row["arrival"])
    missing = [name for name in REQUIRED if not domains[name]]
    if missing:
        fail(f"{path}: no sinks in the {', '.join(missing)} domain")
    memory_text = memory_table(path, rows, memories, comparators)

    # Offsets from the core domain, which capture paths between domains see in test mode
    core_mean = statistics.mean(domains["core"]) if mode == "test" else None
    header = f"  {'group':<58} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"
    text = [f"Mode {mode}, corner {corner}: parasitics {parasitics}",
            "Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge"]
    if counts["tied"]:
        text.append(f"Clock pins tied off: {counts['tied']}")
    if counts["unclocked"]:
        text.append(f"Clock pins without a clock: {counts['unclocked']}")
    text.append("By domain")
    text.append(header + (f" {'offset':>8}" if core_mean is not None else ""))
    for name in DOMAIN_ORDER:
        if domains[name]:
            text.append(line(name, domains[name], core_mean))
    text.append("By branch")
    text.append(header)
    for pad, branch in sorted(branches):
        text.append(line(f"{pad.replace('u_pad_', '')}: {branch}", branches[(pad, branch)]))
    if gates:
        text.append("Root-level gate inputs")
        text.append(header)
        text.append(line("every root-level gate", gates))
    text.extend(memory_text)
    text.append("")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sink tables, MODE.CORNER=FILE")
    parser.add_argument("--corner", action="append", dest="corners", help="corner that each mode needs, slow and fast unless given")
    parser.add_argument("--output", help="file for the summary as well as standard output")
    args = parser.parse_args()

    corners = args.corners or ["slow", "fast"]
    tables = {}
    for entry in args.reports:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(".")
        if not path or not corner:
            fail(f"give each report as MODE.CORNER=FILE, not {entry}")
        if mode not in MODES:
            fail(f"unknown mode {mode} in {entry}")
        tables[(mode, corner)] = path
    for mode in sorted({mode for mode, _ in tables}, key=MODES.index):
        for corner in corners:
            if (mode, corner) not in tables:
                fail(f"no table of {mode} mode at the {corner} corner")

    text = []
    for (mode, corner), path in tables.items():
        print(f"Clock skew: reading {mode} mode at {corner} from {path}", file=sys.stderr)
        text.extend(summary(mode, corner, path))

    print("\n".join(text))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(text) + "\n")
    print(f"Clock skew: {len(tables)} tables summarized", file=sys.stderr)


if __name__ == "__main__":
    main()
