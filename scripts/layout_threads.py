#!/usr/bin/env python3
"""Hold a layout build to the thread count that built its stages."""

import argparse
import os
import sys


# The thread count is part of every layout stage's key, so a build with another
# count would redo every stage from the floorplan. The first stage that runs in
# an empty folder records its count, and every later one must give the same.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="file that keeps the thread count of the built layout")
    parser.add_argument("--threads", required=True, help="the thread count given to this build")
    parser.add_argument("--target", default="layout", help="target name for messages")
    args = parser.parse_args()

    if not args.threads.isdigit() or int(args.threads) < 1:
        print(f"{args.target}: FAIL THREADS={args.threads} is not a thread count", file=sys.stderr)
        return 1
    threads = int(args.threads)
    folder = os.path.dirname(args.record) or "."

    if not os.path.exists(args.record):
        os.makedirs(folder, exist_ok=True)
        with open(args.record, "w") as handle:
            handle.write(f"{threads}\n")
        return 0

    with open(args.record) as handle:
        text = handle.read().strip()
    if not text.isdigit():
        print(f"{args.target}: FAIL {args.record} holds no thread count ({text[:40]!r}); "
              f"remove it, or run make clean-flow, to build the layout anew", file=sys.stderr)
        return 1
    built = int(text)
    if built != threads:
        print(f"{args.target}: FAIL the layout in {folder} was built with {built} threads ({args.record}), "
              f"and THREADS={threads} would build every stage again, since the thread count is part of "
              f"each stage's key. Give THREADS={built}, or run make clean-flow first to build the layout "
              f"with {threads} threads. Reports and pictures of the layout read it with any THREADS.",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
