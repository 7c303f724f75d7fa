#!/usr/bin/env python3
"""Constraint coverage check."""

import argparse
import fnmatch
import re
import sys

# Timer messages for a name or exception that matches nothing
NO_MATCH = [
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[WARNING STA-\d+\] .* is dropped"),
]

# Summary lines of check_setup, and whether each one fails the check
SETUP_LINES = [
    (re.compile(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\."), True),
    (re.compile(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\."), True),
    (re.compile(r"Warning: There (?:are|is) (\d+) input ports? missing set_input_delay\."), False),
    (re.compile(r"Warning: There (?:are|is) (\d+) output ports? missing set_output_delay\."), False),
    (re.compile(r"Warning: There (?:are|is) (\d+) register/latch pins? with multiple clocks\."), True),
    (re.compile(r"Warning: There (?:are|is) (\d+) combinational loops? in the design\."), True),
    (re.compile(r"Warning: There (?:are|is) (\d+) generated clocks? that (?:are|is) not connected"), True),
]

# Spare cells have their clock and every other input tied off, so the timer
# lists their flops as unclocked. Items of exactly this instance pattern are
# left out, and every other item still fails.
SPARE_CELLS = "spare_*"


def is_spare(item):
    return fnmatch.fnmatchcase(item.rsplit("/", 1)[0], SPARE_CELLS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="output of check_setup -verbose")
    parser.add_argument("--no-match", action="append", default=[],
                        help="further regular expression for a message of a name that matches nothing")
    parser.add_argument("logs", nargs="+", help="logs of the steps that read the constraints")
    args = parser.parse_args()
    no_match = NO_MATCH + [re.compile(pattern) for pattern in args.no_match]
    faults = []

    for path in args.logs:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            faults.append(f"cannot read {path}: {error}")
            continue
        print(f"check constraints: reading {path}")
        for line in lines:
            if any(pattern.search(line) for pattern in no_match):
                faults.append(f"{path}: constraint matches nothing: {line.strip()[:200]}")

    try:
        setup = open(args.setup).read().splitlines()
    except OSError as error:
        setup = None
        faults.append(f"cannot read {args.setup}: {error}")
    if setup is not None:
        print(f"check constraints: reading {args.setup}")
        heading = None
        sections = []
        spares = 0
        for line in setup:
            if not line.strip() or line.startswith("wrote "):
                continue
            if line.startswith("  "):
                if heading is None:
                    faults.append(f"{args.setup}: item outside any section: {line.strip()}")
                    continue
                sections[-1][2] += 1
                if is_spare(line.strip()):
                    spares += 1
                elif heading:
                    faults.append(f"{args.setup}: {heading}: {line.strip()}")
                continue
            for pattern, failing in SETUP_LINES:
                match = pattern.match(line)
                if match:
                    # Name the section by its subject, such as "unconstrained endpoints"
                    heading = re.sub(r"^Warning: There (?:are|is) \d+ ", "", line).rstrip(".") if failing else ""
                    sections.append([line.strip(), int(match.group(1)), 0])
                    break
            else:
                faults.append(f"{args.setup}: unparsed line: {line.strip()}")
                heading = None

        # Check that each section lists as many items as it counts
        for summary, count, listed in sections:
            if listed != count:
                faults.append(f"{args.setup}: the section '{summary}' lists {listed}")
        print(f"check constraints: items of spare cells ({SPARE_CELLS}) left out: {spares}")

    for fault in faults:
        print(f"check constraints: FAIL {fault}")
    if faults:
        print(f"check constraints: {len(faults)} faults")
        return 1
    print("check constraints: every constraint matches and every endpoint is constrained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
