#!/usr/bin/env python3
"""Hand-off view checks against the layout and sign-off."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DIE_AREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    design = None
    units = None
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                match = DIE_AREA.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed DIEAREA line: {line.strip()}")
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("COMPONENTS "):
                in_components = True
    if design is None or units is None or die is None or not masters:
        raise ValueError(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS found")
    return design, units, die, masters


# Compare the GDS with the routed DEF
def check_gds(args):
    import klayout.db as db

    design, units, die, def_masters = read_def(args.def_file)
    print(f"views-check: gds {args.gds} against {args.def_file}")
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    top_names = [cell.name for cell in layout.top_cells()]
    print(f"views-check: top cell {', '.join(top_names)} (DEF design {design})")
    if top_names != [design]:
        failures.append(f"top cell {top_names} is not exactly [{design}]")
        top = layout.cell(design) if layout.has_cell(design) else None
    else:
        top = layout.top_cell()

    if top is not None:
        scale = layout.dbu * units
        box = top.bbox()
        gds_box = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
        print(f"views-check: top cell box {gds_box} against die area {die} (DEF units)")
        if gds_box != die:
            failures.append(f"top cell box {gds_box} differs from die area {die}")

        gds_masters = collections.Counter()
        for instance in top.each_inst():
            gds_masters[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
        compared = 0
        for master, count in sorted(def_masters.items()):
            found = gds_masters.get(master, 0)
            compared += count
            if found != count:
                failures.append(f"{master}: {count} in the DEF, {found} in the GDS")
        print(f"views-check: {compared} instances of {len(def_masters)} cells compared by cell name")

    if failures:
        for failure in failures:
            print(f"views-check: FAIL {failure}")
        return 1
    print("views-check: gds PASS")
    return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Compare the slack of the views with the whole sign-off run
def check_slack(args):
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    # An ECO's run also names its start, the base's routed DEF, so take the one given
    layout_inputs = {path: value for path, value in report.get("inputs", {}).items()
                     if os.path.normpath(path) == os.path.normpath(args.def_file)}
    if len(layout_inputs) != 1:
        print(f"views-check: FAIL {args.report} does not name {args.def_file} among its inputs")
        return 1
    (signed_def, signed_hash), = layout_inputs.items()
    if sha256(args.def_file) != signed_hash:
        print(f"views-check: FAIL {args.report} signed off another layout than {args.def_file}")
        return 1
    print(f"views-check: sign-off run {report.get('name', args.report)} of the same {signed_def}")
    failures = 0
    for path, signed in sorted(report.get("inputs", {}).items()):
        if path.startswith("constraints/"):
            try:
                same = sha256(path) == signed
            except OSError:
                same = False
            if not same:
                print(f"views-check: FAIL {path} changed since the sign-off run, so its slack is not comparable")
                failures += 1

    rows = []
    for path in args.results:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if not lines:
            print(f"views-check: FAIL {path} holds no result")
            failures += 1
        for fields in lines:
            if len(fields) != 4:
                print(f"views-check: FAIL unparsed line in {path}: {' '.join(fields)}")
                failures += 1
                continue
            mode, corner, setup, hold = fields
            for check, value in (("setup", setup), ("hold", hold)):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    print(f"views-check: FAIL sign-off has no figure {key}")
                    failures += 1
                    continue
                difference = float(value) - figures[key]
                inside = abs(difference) <= args.tolerance
                failures += 0 if inside else 1
                rows.append((mode, corner, check, float(value), figures[key], difference, inside))

    lines = [f"{'mode':6} {'corner':16} {'check':5} {'views':>9} {'sign-off':>9} {'diff ps':>8}"]
    for mode, corner, check, value, signed, difference, inside in rows:
        verdict = "" if inside else f"  outside {args.tolerance * 1000:.0f} ps"
        lines.append(f"{mode:6} {corner:16} {check:5} {value:9.4f} {signed:9.4f} {difference * 1000:8.1f}{verdict}")
    table = "\n".join(lines)
    print(table)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table + "\n")
    print(f"views-check: {len(rows)} slacks compared with a tolerance of {args.tolerance * 1000:.0f} ps")
    if failures or not rows:
        print(f"views-check: FAIL {failures} slack(s) outside tolerance or unread")
        return 1
    print("views-check: slack PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="compare the GDS with the routed DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)

    slack = commands.add_parser("slack", help="compare the views' slack with sign-off's")
    slack.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    slack.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views come from")
    slack.add_argument("--tolerance", type=float, default=0.005, help="largest difference in ns")
    slack.add_argument("--output", help="file for the table")
    slack.add_argument("results", nargs="+", help="TSV files of mode, corner, setup and hold slack")

    args = parser.parse_args()
    try:
        return check_gds(args) if args.command == "gds" else check_slack(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"views-check: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
