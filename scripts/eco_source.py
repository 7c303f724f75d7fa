#!/usr/bin/env python3
"""Patched copy of the design for an ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the base")
    parser.add_argument("--output", required=True, help="folder of the copy")
    parser.add_argument("--copy", nargs="+", required=True, help="folders to copy before patching")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    args = parser.parse_args()

    # Copy the folders afresh
    if os.path.isdir(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    for folder in args.copy:
        shutil.copytree(folder, os.path.join(args.output, folder))
        print(f"eco source: copied {folder}/")

    # Apply each patch, which must apply exactly
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.output,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(f"eco source: FAIL {patch} does not apply exactly", file=sys.stderr)
            print(result.stderr.strip(), file=sys.stderr)
            return 1
        print(f"eco source: applied {patch}")

    # Point the design file's sources at the copy
    with open(args.design) as handle:
        design = json.load(handle)
    prefixes = tuple(folder + "/" for folder in args.copy)

    def moved(path):
        return os.path.join(args.output, path) if path.startswith(prefixes) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(os.path.join(args.output, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco source: wrote {args.output}/design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
