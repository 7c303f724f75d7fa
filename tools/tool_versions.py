#!/usr/bin/env python3
"""Installed tool versions against those frozen for the base."""

import argparse
import re
import subprocess
import sys

# Version command and the pattern of its first line, for each tool
VERSION_COMMANDS = {
    "gatesyn": (["--version"], r"gatesyn (?P<version>\S+) source=(?P<source>[0-9a-f]+)\b.*"),
    "laypnr": (["--version"], r"laypnr (?P<version>\S+) source=(?P<source>[0-9a-f]+)\b.*"),
    "eqcheck": (["--version"], r"eqcheck (?P<version>\S+) source=(?P<source>[0-9a-f]+)\b.*"),
    "poppy": (["--version"], r"poppy (?P<version>\S+) (?P<source>[0-9a-f]+)"),
    "openroad": (["-version"], r"(?P<version>\S+)"),
    "klayout": (["-v"], r"KLayout (?P<version>\S+)"),
    "klayout-python": (["-c", "import klayout.db as db; print('KLayout', db.__version__)"],
                       r"KLayout (?P<version>\S+)"),
}
FROZEN_LINE = re.compile(r"(?P<tool>\S+)\s+(?P<version>\S+)\s+(?P<source>\S+)\s+(?P<step>\S.*?)\s*")
TIMEOUT_S = 60


def read_frozen(path):
    entries = {}
    errors = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        return entries, [f"tool versions: FAIL cannot read the frozen versions: {error}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = FROZEN_LINE.fullmatch(line.rstrip("\n"))
        if not match:
            errors.append(f"tool versions: FAIL unparsed line {number} of {path}: {line.strip()}")
        elif match["tool"] not in VERSION_COMMANDS:
            errors.append(f"tool versions: FAIL line {number} of {path} names {match['tool']}, "
                          "whose version this check cannot read")
        elif match["tool"] in entries:
            errors.append(f"tool versions: FAIL {match['tool']} is frozen twice in {path}")
        else:
            entries[match["tool"]] = match.groupdict()
    return entries, errors


def installed_version(program, tool):
    arguments, pattern = VERSION_COMMANDS[tool]
    command = program.split() + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return None, f"{program} is not installed"
    except subprocess.TimeoutExpired:
        return None, f"{' '.join(command)} gave no version within {TIMEOUT_S} s"
    lines = (result.stdout + result.stderr).strip().splitlines()
    first = lines[0].strip() if lines else ""
    match = re.fullmatch(pattern, first)
    if result.returncode != 0 or not match:
        return None, f"unparsed version line from {' '.join(command)} (exit code {result.returncode}): {first!r}"
    return match.groupdict(), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="frozen versions of the base")
    parser.add_argument("--program", action="append", default=[], metavar="TOOL=COMMAND",
                        help="command that runs a tool; a later one replaces an earlier one")
    args = parser.parse_args()

    programs = {tool: tool for tool in VERSION_COMMANDS}
    for item in args.program:
        tool, _, program = item.partition("=")
        if tool not in VERSION_COMMANDS or not program:
            parser.error(f"--program {item} names no known tool and command")
        programs[tool] = program

    # Read the frozen versions
    frozen, file_errors = read_frozen(args.frozen)
    for line in file_errors:
        print(line, flush=True)
    failures = []

    # Compare each tool in turn
    for tool in VERSION_COMMANDS:
        entry = frozen.get(tool)
        if entry is None:
            print(f"tool versions: FAIL {tool} has no frozen version in {args.frozen}; "
                  "the base rebuild stops here", flush=True)
            failures.append(tool)
            continue
        step = entry["step"]
        installed, problem = installed_version(programs[tool], tool)
        if problem:
            print(f"{step}: FAIL {problem}; the base rebuild stops here", flush=True)
            failures.append(tool)
            continue
        wanted = entry["version"] + ("" if entry["source"] == "-" else f" (source {entry['source']})")
        found = installed["version"] + (f" (source {installed['source']})" if "source" in installed else "")
        if installed["version"] != entry["version"] or installed.get("source", "-") != entry["source"]:
            print(f"{step}: FAIL installed version {found} of {tool} differs from the frozen version "
                  f"{wanted} of the base; the base rebuild stops here", flush=True)
            failures.append(tool)
        else:
            print(f"{step}: {tool} {found} as frozen", flush=True)

    if failures or file_errors:
        print(f"tool versions: FAIL {len(failures)} of {len(VERSION_COMMANDS)} tools differ from "
              f"{args.frozen} or could not be read, and {len(file_errors)} of its lines are unusable")
        return 1
    print(f"tool versions: PASS {len(VERSION_COMMANDS)} tools as frozen in {args.frozen}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
