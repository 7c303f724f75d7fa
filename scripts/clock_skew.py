#!/usr/bin/env python3
"""Clock insertion delay and skew by domain and by gated branch."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict

COLUMNS = ["pad", "branch", "inverted", "sink", "late_ns", "early_ns"]
MODES = ("func", "test")
ROOT_GATE = "root gate input"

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
    closing = re.fullmatch(r"# clock pins without a clock: (\d+)", lines[-1])
    if not closing:
        fail(f"{path}: no closing count of clock pins without a clock, the table may be cut short")

    rows = []
    for number, text in enumerate(lines[2:-1], start=3):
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
        row["arrival"] = (late + early) / 2.0
        rows.append(row)
    if not any(row["branch"] != ROOT_GATE for row in rows):
        fail(f"{path}: no sinks")
    return named.group(3), int(closing.group(1)), rows


def line(name, arrivals, reference=None):
    text = (f"  {name:<58} {len(arrivals):>6} {min(arrivals):8.3f} {statistics.mean(arrivals):8.3f} "
            f"{max(arrivals):8.3f} {max(arrivals) - min(arrivals):8.3f}")
    if reference is not None:
        text += f" {statistics.mean(arrivals) - reference:+8.3f}"
    return text


def summary(mode, corner, path):
    parasitics, unclocked, rows = load(path, mode, corner)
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

    # Offsets from the core domain, which capture paths between domains see in test mode
    core_mean = statistics.mean(domains["core"]) if mode == "test" else None
    header = f"  {'group':<58} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"
    text = [f"Mode {mode}, corner {corner}: parasitics {parasitics}",
            "Arrival of the active edge in ns, mean of early and late, inverted clocks from the falling edge"]
    if unclocked:
        text.append(f"Clock pins without a clock: {unclocked}")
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
        text.append(line("lane and membership gates", gates))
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
