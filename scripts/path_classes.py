#!/usr/bin/env python3
"""Worst paths by class."""

import argparse
import fnmatch
import re
import sys

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Classes in the order they are tried, each with what selects it
CLASSES = [
    ("ports", "from or to a port"),
    ("crossings", "between clocks, or under set_max_delay"),
    ("reset", "recovery and removal of the asynchronous resets"),
    ("scan", "into a scan data input (SCD) or a lock-up latch"),
    ("membership read", "from a membership SRAM output"),
    ("bank read", "from a bank SRAM output"),
    ("SRAM inputs", "into an SRAM pin"),
    ("accept loop", "sequencer, adder tree and accept unit"),
    ("forwarding", "the lanes' bypass, match and S7/S8 registers"),
    ("lane pipeline", "other lane registers"),
    ("BIST", "the BIST compare registers"),
    ("other", "none of the above"),
]

FORWARDING = re.compile(r"u_lane\.(bypass_\w+|commit_match_\w+|\w+_s[78])(\[|\$|$)")
SYNCHRONIZER = "*sync*.stage*"
TSV_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "pad", "port",
             "register", "sdc", "sink", "slack", "width", "worst", "warning", "included", "no_view",
             "unannotated", "derived", "nearest", "pin_latency"}

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s+((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
CELL_PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
PHRASES = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                     r"|input external delay|output external delay|data arrival time|data required time"
                     r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                     r"|max_delay|min_delay|time borrowed from endpoint|time given to startpoint"
                     r"|slack \((MET|VIOLATED)\))$")


class ParseError(Exception):
    pass


def read_tsv(path):
    facts = {"slack": {"max": [], "min": []}, "worst": {}, "sinks": {}, "max_delay": [], "ended": False}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.endswith("\n"):
                raise ParseError(f"{path}:{number}: line cut off: {line[:80]!r}")
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in TSV_KINDS:
                raise ParseError(f"{path}:{number}: unknown record {kind!r}")
            if facts["ended"]:
                raise ParseError(f"{path}:{number}: record after the end mark")
            try:
                if kind == "slack":
                    side, role, port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or port not in ("0", "1") or not end:
                        raise ValueError
                    facts["slack"][side].append((float(slack), role, port == "1", end, start))
                elif kind == "worst":
                    side, slack = fields[1:]
                    facts["worst"][side] = float(slack)
                elif kind == "sink":
                    clock, pin, latency = fields[1:]
                    float(latency)
                    facts["sinks"].setdefault(pin.rsplit("/", 1)[0], set()).add(clock)
                elif kind == "sdc" and fields[1] == "set_max_delay":
                    facts["max_delay"].append(read_exception(fields[2:]))
                elif kind == "end":
                    facts["ended"] = True
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed {kind} record: {line[:120]!r}")
    if not facts["ended"]:
        raise ParseError(f"{path}: no end mark, the file is cut short")
    for side in ("max", "min"):
        if side not in facts["worst"] or not facts["slack"][side]:
            raise ParseError(f"{path}: no {side} slacks")
    return facts


def read_exception(words):
    exception = {"from": [], "to": [], "through": []}
    option = None
    for word in words:
        if word.lstrip("-") in exception:
            option = word.lstrip("-")
        elif option and ":" in word:
            exception[option] += [item.strip("{}") for item in word.split("} {")]
        elif re.fullmatch(NUMBER, word) or word.startswith("-"):
            option = None
        else:
            raise ValueError
    return exception


def read_report(path):
    """Read report_checks output, every line of it."""
    paths = []
    current = None
    part = None
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        header = (re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
                  or re.match(r"^(Path Group|Path Type): (\S.*)$", line))
        if header:
            key = header.group(1).lower().replace(" ", "_")
            if key == "startpoint":
                if current and "slack" not in current:
                    raise ParseError(f"{where}: path before has no slack line")
                current = {"rows": [], "required_rows": []}
                paths.append(current)
                part = "header"
            elif current is None or part != "header":
                raise ParseError(f"{where}: {header.group(1)} outside a path header")
            current[key] = header.group(2)
            continue
        if not line.strip():
            continue
        if current is None:
            if line.strip() == "No paths found.":
                continue
            raise ParseError(f"{where}: unparsed line: {line[:100]!r}")
        if re.match(r"^\s+\([^()]*\)$", line) and part == "header":
            continue
        if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
            part = "arrival"
            continue
        if re.match(r"^-+$", line):
            continue
        row = ROW.match(line)
        if not row or part not in ("arrival", "required", "summary"):
            raise ParseError(f"{where}: unparsed line: {line[:100]!r}")
        numbers = [float(value) for value in row.group(1).split()]
        edge, text = row.group(2), row.group(3)
        cell = CELL_PIN.match(text)
        if edge and cell:
            entry = {"pin": cell.group(1), "cell": cell.group(2), "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                     "time": numbers[-1]}
        elif PHRASES.match(text):
            entry = {"pin": None, "cell": text, "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                     "time": numbers[-1]}
        else:
            raise ParseError(f"{where}: unparsed line: {line[:100]!r}")
        if text == "data arrival time":
            if part == "arrival":
                current["arrival"] = numbers[-1]
                part = "required"
            continue
        if text == "data required time":
            current["required"] = numbers[-1]
            part = "summary"
            continue
        if text.startswith("slack"):
            current["slack"] = numbers[-1]
            part = "done"
            continue
        current["rows" if part == "arrival" else "required_rows"].append(entry)
    for entry in paths:
        missing = [key for key in ("endpoint", "path_type", "arrival", "required", "slack") if key not in entry]
        if missing:
            raise ParseError(f"{path}: path from {entry.get('startpoint')} lacks {', '.join(missing)}, "
                             "the report is cut short")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def covered(exception, start, end, end_clocks):
    start_cell = instance(start)
    start_names = {f"cells:{start_cell}", f"pins:{start}", f"ports:{start}"}
    end_names = {f"pins:{end}", f"ports:{end}"} | {f"clocks:{clock}" for clock in end_clocks}
    if exception["from"] and not start_names & set(exception["from"]):
        return False
    if exception["to"] and not end_names & set(exception["to"]):
        return False
    if exception["through"]:
        return any(item.startswith("pins:") and instance(item[5:]) == start_cell for item in exception["through"])
    return True


def classify(slack_entry, facts):
    slack, role, end_port, end, start = slack_entry
    start_cell, end_cell = instance(start), instance(end)
    if end_port or start_cell is None:
        return "ports"
    start_clocks = facts["sinks"].get(start_cell, set())
    end_clocks = facts["sinks"].get(end_cell, set())
    if start_clocks and end_clocks and not start_clocks & end_clocks:
        return "crossings"
    if fnmatch.fnmatchcase(end_cell, SYNCHRONIZER.replace("[", "[[]")):
        return "crossings"
    if any(covered(exception, start, end, end_clocks) for exception in facts["max_delay"]):
        return "crossings"
    if role in ("recovery", "removal"):
        return "reset"
    if end.endswith("/SCD") or end_cell.startswith("scan_lockup"):
        return "scan"
    if re.search(r"g_membership\[\d+\]\.u_membership_ram\.u_macro$", start_cell):
        return "membership read"
    if re.search(r"g_bank\[\d+\]\.u_bank_ram\.u_macro$", start_cell):
        return "bank read"
    if end_cell.endswith(".u_macro"):
        return "SRAM inputs"
    if any(re.search(r"u_core\.u_(accept|adder_tree|sequencer)\.", name) for name in (start, end)):
        return "accept loop"
    if any(FORWARDING.search(name) for name in (start_cell, end_cell)):
        return "forwarding"
    if any(".u_lane." in name for name in (start, end)):
        return "lane pipeline"
    if any("u_core.u_bist." in name for name in (start, end)):
        return "BIST"
    return "other"


def anatomy(path):
    """Split a reported path into launch clock, data and capture clock."""
    rows = path["rows"]
    start_cell = path["startpoint"]
    launch_edge = next((row["time"] for row in rows if row["cell"].startswith("clock ")), 0.0)
    begin = next((index for index, row in enumerate(rows) if row["pin"] and
                  (instance(row["pin"]) == start_cell or row["pin"] == start_cell)), None)
    if begin is None:
        return None
    launch = rows[begin]["time"] - launch_edge
    external = next((row["delay"] for row in rows[:begin] if row["cell"] == "input external delay"), None)
    data = [row for row in rows[begin + 1:] if row["pin"]]
    largest = max(data, key=lambda row: row["delay"], default=None)
    end_rows = [row for row in path["required_rows"] if row["pin"]]
    capture_edge = next((row["time"] for row in path["required_rows"] if row["cell"].startswith("clock ")), 0.0)
    capture = end_rows[-1]["time"] - capture_edge if end_rows else 0.0
    return {"launch": 0.0 if external is not None else launch, "external": external,
            "data": path["arrival"] - rows[begin]["time"], "stages": len(data), "largest": largest,
            "capture": capture}


def limit_line(entries, reported):
    worst = entries[0]
    text = f"worst {worst[0]:.3f} ns ({worst[1]}) at {short(worst[3])}"
    match = [path for path in reported if path["rows"] and path["rows"][-1]["pin"] == worst[3]
             and path["startpoint"] in (worst[4], instance(worst[4]))]
    details = anatomy(match[0]) if match else None
    if not details:
        return text + ", no full path in the report (it holds five per group)"
    largest = details["largest"]
    parts = [f"data {details['data']:.2f} ns in {details['stages']} stages"]
    if largest:
        parts.append(f"largest {largest['cell']} {largest['delay']:.2f} ns")
    if details["external"] is not None:
        parts.append(f"input delay {details['external']:.2f} ns")
    parts.append(f"clock skew {details['capture'] - details['launch']:+.2f} ns")
    return text + ", " + ", ".join(parts)


def short(name):
    return name.replace("$_DFFE_PN0P_", "").replace("$_DFF_PN0_", "").replace("u_core.", "")


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def section(mode, corner, facts, reports, count):
    lines = [f"{mode}, {corner}", "-" * len(f"{mode}, {corner}"), ""]
    for side, word in (("max", "setup"), ("min", "hold")):
        entries = sorted(facts["slack"][side])
        reported_worst = min(path["slack"] for path in reports[word])
        if abs(reported_worst - facts["worst"][side]) > 0.0006:
            raise ParseError(f"{mode}/{corner}: {word}.rpt gives {reported_worst:.4f} ns, "
                             f"sta.tsv {facts['worst'][side]:.4f} ns, so the two are from different runs")
        classes = {}
        for entry in entries:
            classes.setdefault(classify(entry, facts), []).append(entry)
        rows = [(f"{entry[0]:.3f}", entry[1], classify(entry, facts), short(entry[4]), short(entry[3]))
                for entry in entries[:count]]
        lines += [f"Worst {word} endpoints ({len(entries)} timed):", ""]
        lines += table(("Slack (ns)", "Check", "Class", "Startpoint", "Endpoint"), rows) + [""]
        order = [name for name, _ in CLASSES if name in classes]
        rows = [(name, len(classes[name]), limit_line(classes[name], reports[word])) for name in order]
        lines += [f"Worst {word} slack by class:", ""]
        lines += table(("Class", "Endpoints", "What limits it"), rows) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    title = "Worst paths by class"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Read from the timing reports of {args.signoff}. Each row is the worst path to one endpoint,",
             "setup includes recovery and output setup, hold includes removal and output hold.", "",
             "Classes, tried in this order:", ""]
    lines += table(("Class", "Paths"), CLASSES) + [""]
    for mode in args.modes:
        for corner in args.corners:
            folder = f"{args.signoff}/timing/{mode}/{corner}"
            print(f"path classes: reading {folder}", flush=True)
            facts = read_tsv(f"{folder}/sta.tsv")
            reports = {word: read_report(f"{folder}/{word}.rpt") for word in ("setup", "hold")}
            for word, paths in reports.items():
                if not paths:
                    raise ParseError(f"{folder}/{word}.rpt holds no path")
            lines += section(mode, corner, facts, reports, args.count)
            print(f"path classes: {mode} {corner} worst setup {facts['worst']['max']:.3f} ns, "
                  f"worst hold {facts['worst']['min']:.3f} ns")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"path classes: wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"path classes: FAIL {error}")
        sys.exit(1)
    except OSError as error:
        print(f"path classes: FAIL cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
