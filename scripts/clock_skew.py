#!/usr/bin/env python3
"""Clock insertion delay and skew by domain and by gated branch."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def load(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                late = float(row["late_ns"])
                early = float(row["early_ns"])
            except (KeyError, ValueError):
                raise SystemExit(f"{path}: unparsed line {row}")
            row["arrival"] = (late + early) / 2.0
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no sinks")
    return rows


def line(name, arrivals):
    return (f"  {name:<52} {len(arrivals):>6} {min(arrivals):8.3f} {statistics.mean(arrivals):8.3f} "
            f"{max(arrivals):8.3f} {max(arrivals) - min(arrivals):8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sink tables, CORNER=FILE")
    parser.add_argument("--output", help="file for the summary as well as standard output")
    args = parser.parse_args()

    text = []
    header = f"  {'group':<52} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"
    for entry in args.reports:
        corner, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"give each report as CORNER=FILE, not {entry}")
        print(f"Clock skew: reading {path}", file=sys.stderr)
        rows = load(path)
        domains = defaultdict(list)
        branches = defaultdict(list)
        gates = []
        for row in rows:
            if row["branch"] == "root gate input":
                gates.append(row["arrival"])
                continue
            domains[row["pad"]].append(row["arrival"])
            branches[(row["pad"], row["branch"] or "(ungated)")].append(row["arrival"])

        text.append(f"Corner {corner}: arrival of the active edge in ns, mean of early and late")
        text.append("By domain")
        text.append(header)
        for pad in sorted(domains):
            text.append(line(pad, domains[pad]))
        text.append("By branch")
        text.append(header)
        for pad, branch in sorted(branches):
            text.append(line(f"{pad.replace('u_pad_', '')}: {branch}", branches[(pad, branch)]))
        if gates:
            text.append("Root-level gate inputs")
            text.append(header)
            text.append(line("lane and membership gates", gates))
        text.append("")

    print("\n".join(text))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
