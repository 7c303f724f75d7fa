#!/usr/bin/env python3
"""Expected failure of a check."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--says", action="append", default=[], help="text that the failure must print")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    print(f"expect failure: running {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output, end="")
    missing = [text for text in args.says if text not in output]
    if result.returncode == 0:
        print("expect failure: FAIL the check passed a bad input")
        return 1
    if result.returncode not in (1,):
        print(f"expect failure: FAIL the check stopped with exit code {result.returncode}, not a verdict")
        return 1
    if missing:
        print(f"expect failure: FAIL the check did not report: {', '.join(missing)}")
        return 1
    print(f"expect failure: the check failed as expected ({', '.join(args.says)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
