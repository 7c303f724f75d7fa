#!/usr/bin/env python3
"""Content-keyed build step."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


# Key a step by its command and the bytes of its inputs, folders read whole.
# Steps name the key files of the steps before them among their inputs, so a
# change anywhere reaches every step below it.
def digest(paths, command):
    total = hashlib.sha256()
    total.update(("\0".join(command)).encode())
    for path in paths:
        total.update(b"\0" + path.encode() + b"\0")
        if os.path.isdir(path):
            for root, folders, files in os.walk(path):
                folders.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        total.update(handle.read())
        elif os.path.isfile(path):
            with open(path, "rb") as handle:
                total.update(handle.read())
        else:
            raise FileNotFoundError(f"input {path} does not exist")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="step name for messages")
    parser.add_argument("--key", required=True, help="file that keeps the key of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", help="file for the command's output")
    parser.add_argument("--times", help="file to which the step's run time is added")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    try:
        key = digest(args.inputs, command)
    except FileNotFoundError as error:
        print(f"{args.name}: {error}", file=sys.stderr)
        return 2

    if os.path.isfile(args.key) and all(os.path.exists(path) for path in args.outputs):
        with open(args.key) as handle:
            if handle.read().strip() == key:
                print(f"{args.name}: up to date")
                return 0

    # Stop where a release run would build a stage again
    if os.environ.get("STAMP_NO_REBUILD") == "1":
        print(f"{args.name}: FAIL the step is not up to date, and this run rebuilds no stage", file=sys.stderr)
        return 1

    if os.path.exists(args.key):
        os.remove(args.key)
    print(f"{args.name}: running", flush=True)
    start = time.monotonic()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    elapsed = time.monotonic() - start

    if result.returncode != 0:
        where = f", see {args.log}" if args.log else ""
        print(f"{args.name}: failed with exit code {result.returncode} after {elapsed:.1f} s{where}",
              file=sys.stderr)
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: finished but did not write {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.key, "w") as handle:
        handle.write(key + "\n")
    if args.times:
        with open(args.times, "a") as handle:
            handle.write(f"{args.name} {elapsed:.1f}\n")
    print(f"{args.name}: done in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
