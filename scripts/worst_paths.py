#!/usr/bin/env python3
"""Worst timing paths by mode."""

import argparse
import re
import sys


def summarize(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (\S+)", block, re.MULTILINE)
        kind = re.search(r"^Path Type: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if start and end and slack and kind:
            paths.append((kind.group(1), float(slack.group(1)), group.group(1) if group else "-",
                          start.group(1), end.group(1)))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--period", type=float, default=8.695, help="core clock period in ns")
    parser.add_argument("--limit", type=float, default=0.05, help="share of the period that WNS may miss by")
    parser.add_argument("reports", nargs="+", help="MODE=REPORT pairs")
    args = parser.parse_args()
    status = 0
    for item in args.reports:
        mode, _, path = item.partition("=")
        try:
            found = summarize(path)
        except OSError as error:
            print(f"worst paths: cannot read {path}: {error}")
            status = 1
            continue
        paths = sorted(entry[1:] for entry in found if entry[0] == "max")
        holds = sorted(entry[1] for entry in found if entry[0] == "min")
        if not paths or not holds:
            print(f"worst paths: no setup or no hold path found in {path}")
            status = 1
            continue
        worst = min(0.0, paths[0][0])
        bound = -args.limit * args.period
        verdict = "within" if worst >= bound else "beyond"
        print(f"{mode}: WNS {worst:.3f} ns, {verdict} {bound:.3f} ns ({100 * args.limit:.0f} % of {args.period} ns); "
              f"worst hold slack {holds[0]:.3f} ns with ideal clocks")
        groups = {}
        for slack, group, _, _ in paths:
            groups.setdefault(group, slack)
        print("  worst setup slack by group: " + ", ".join(f"{group} {slack:.3f}" for group, slack in groups.items()))
        print(f"  {'slack':>8s}  {'group':10s} {'startpoint':60s} endpoint")
        for slack, group, start, end in paths[:args.count]:
            print(f"  {slack:8.3f}  {group:10s} {start:60s} {end}")
        if worst < bound:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
