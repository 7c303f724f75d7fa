#!/usr/bin/env python3
# Run one check step with a time limit

import argparse
import re
import shlex
import subprocess
import sys
import time

SHOWN = r"^\s*[\d.]+ us  |^FIGURE |^MARK |^ACTIVITY |^BENCH |CHECK |FAIL|ERROR|[Ee]rror|violation"


def run(command, log_path, timeout, shown=SHOWN, prefix="checks"):
    """Run a command into a log, echo the lines that match shown, return (exit code, log text)."""
    pattern = re.compile(shown)
    start = time.time()
    print(f"{prefix}: running {' '.join(shlex.quote(word) for word in command)}", flush=True)
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            print(f"{prefix}: FAIL cannot start {command[0]}: {error}")
            return 127, ""
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line)
                if pattern.search(line):
                    print(f"  {line.rstrip()}", flush=True)
                if time.time() - start > timeout:
                    raise subprocess.TimeoutExpired(command, timeout)
            process.wait(timeout=max(1.0, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            print(f"{prefix}: FAIL time-out after {timeout} s, see {log_path}")
            return 124, "".join(lines)
    print(f"{prefix}: exit {process.returncode} after {time.time() - start:.0f} s, log {log_path}", flush=True)
    return process.returncode, "".join(lines)


def note(log_path, line):
    """Print a line and add it to the log."""
    print(line, flush=True)
    with open(log_path, "a") as log:
        log.write(line + "\n")


def sdf_faults(text, pattern, left_out_file, log_path):
    """Every cell, path and timing check of the SDF annotated, and no wire but those of left-out cells."""
    found = re.search(pattern, text)
    if not found:
        return ["no SDF summary in the log"]
    figures = {name: int(value or 0) for name, value in found.groupdict().items()}
    try:
        with open(left_out_file) as handle:
            left_out = int(handle.read().split()[0])
    except (OSError, ValueError, IndexError, TypeError):
        return [f"cannot read the count of left-out wire loads from {left_out_file}"]
    note(log_path, f"checks: SDF annotated {figures['cells_applied']} of {figures['cells']} cells, "
         f"{figures['paths_applied']} of {figures['paths']} paths, {figures['wires_applied']} of {figures['wires']} "
         f"wires ({figures['wires_unresolved']} unresolved), {figures['checks_applied']} of {figures['checks']} timing checks")
    faults = []
    for name in ("cells", "paths", "checks"):
        if figures[f"{name}_applied"] != figures[name]:
            faults.append(f"SDF {name} not all annotated")
    if figures["wires_unresolved"] != left_out:
        faults.append(f"{figures['wires_unresolved']} SDF wires unresolved, "
                      f"{left_out} expected on cells left out of the netlist")
    if figures["errors"]:
        faults.append(f"{figures['errors']} SDF parse errors")
    if figures["cells"] == 0:
        faults.append("the SDF annotated no cell")
    return faults


def timing_faults(text, pattern, log_path):
    found = re.search(pattern, text)
    if not found:
        return ["no timing check summary in the log"]
    violations = int(found.group("violations"))
    note(log_path, f"checks: {violations} timing check violations")
    return [f"{violations} timing check violations"] if violations else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900.0)
    parser.add_argument("--pass-word", required=True, help="a line that a passing run must print")
    parser.add_argument("--fail-word", action="append", default=[], help="a line part that fails the run")
    parser.add_argument("--must-fail", action="store_true", help="pass only if the run fails, on a bad input")
    parser.add_argument("--says", action="append", default=[], help="with --must-fail, what the log must hold")
    parser.add_argument("--sdf-summary", help="pattern of the simulator's SDF summary, with named groups")
    parser.add_argument("--left-out", help="file with the count of SDF wire loads on cells left out of the netlist")
    parser.add_argument("--timing-summary", help="pattern of the simulator's timing check summary")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command or command[0].startswith(("-", "+")):
        print("checks: FAIL no command to run (is the simulator set?)")
        return 1

    status, text = run(command, options.log, options.timeout)
    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    reasons += [f"the log says {word}" for word in options.fail_word if word in text]
    if options.sdf_summary:
        reasons += sdf_faults(text, options.sdf_summary, options.left_out, options.log)
    if options.timing_summary:
        reasons += timing_faults(text, options.timing_summary, options.log)
    if not any(line.strip() == options.pass_word or line.rstrip().endswith(options.pass_word)
               for line in text.splitlines()):
        reasons.append(f"no '{options.pass_word}' in the log")

    # A bad input must fail, and for the expected reason
    if options.must_fail:
        unsaid = [words for words in options.says if words not in text]
        if not reasons:
            print("checks: FAIL the check passed a bad input")
            return 1
        if status in (124, 127) or unsaid:
            print(f"checks: FAIL the check failed for another reason than {', '.join(options.says)}")
            return 1
        print(f"checks: the check caught the bad input ({', '.join(options.says)})")
        return 0

    for reason in reasons:
        print(f"checks: FAIL {reason}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
