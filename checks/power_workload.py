#!/usr/bin/env python3
# Power of one bench workload from netlist activity

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from run import run

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def figures(text, name):
    """Values of the lines NAME VALUE that a run printed."""
    return [float(match.group(1)) for match in re.finditer(rf"^{name}\s+([-\d.eE+]+)\s*$", text, re.M)]


def one(text, name, where):
    values = figures(text, name)
    if len(values) != 1:
        raise ValueError(f"{where} prints {name} {len(values)} times")
    return values[0]


def read_power_report(path):
    """Group totals in watts, and the annotated and unannotated pin counts."""
    groups = {}
    annotation = {}
    memories = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS and words[0] not in groups:
                groups[words[0]] = [float(word) for word in words[1:5]]
            elif len(words) == 5 and words[4].endswith("u_macro"):
                memories[words[4].replace("\\", "")] = float(words[3])
            elif len(words) == 2 and words[0] in ("vcd", "unannotated"):
                annotation[words[0]] = int(words[1])
            elif len(words) == 2 and words[0] == "parasitics":
                annotation["parasitics"] = words[1]
    missing = [group for group in GROUPS if group not in groups]
    if missing or "vcd" not in annotation or "unannotated" not in annotation:
        raise ValueError(f"{path} lacks {', '.join(missing) or 'the annotation counts'}")
    if len(memories) != 11:
        raise ValueError(f"{path} gives {len(memories)} SRAM instances, not 11")
    return groups, annotation, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="the bench's test name")
    parser.add_argument("--window", choices=("run", "idle"), required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--netlist-flags", default="")
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--netlist-list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout-def", default="")
    parser.add_argument("--layout-source", default="", help="the layout that the DEF was copied from")
    parser.add_argument("--spef", default="")
    parser.add_argument("--parasitics", choices=("extract", "estimate", "none"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--margin-ns", type=float, default=500.0)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    name = options.workload
    prefix = f"power {name}"
    os.makedirs(options.out, exist_ok=True)
    base = os.path.join(options.out, name)
    sim = shlex.split(options.sim)
    if not sim:
        print(f"{prefix}: FAIL no simulator command")
        return 1

    try:
        # Find the window on the RTL, where the bench prints it
        status, text = run(sim + ["-f", options.rtl_list, f"+test={name}"], f"{base}.rtl.log", options.timeout,
                           prefix=prefix)
        if status != 0 or "BENCH PASS" not in text:
            raise ValueError(f"the RTL run of {name} did not pass, see {base}.rtl.log")
        if options.window == "run":
            start = one(text, "MARK run_start_ns", "the RTL run")
            end = one(text, "MARK run_end_ns", "the RTL run")
        else:
            start = one(text, "FIGURE idle_start_ns", "the RTL run")
            end = one(text, "FIGURE idle_end_ns", "the RTL run")
        window = (start + options.margin_ns, end - options.margin_ns)
        if window[1] - window[0] < 1000.0:
            raise ValueError(f"window {start} to {end} ns is too short")
        print(f"{prefix}: window {window[0]:.1f} to {window[1]:.1f} ns", flush=True)

        # Dump the netlist's nets over the window
        vcd = f"{base}.vcd"
        plusargs = [f"+test={name}", f"+window={options.window}", f"+window_from_ns={window[0]:.1f}",
                    f"+window_to_ns={window[1]:.1f}", f"+vcd={vcd}"]
        status, text = run(sim + shlex.split(options.netlist_flags) + ["-f", options.netlist_list] + plusargs,
                           f"{base}.netlist.log", options.timeout, prefix=prefix)
        if status != 0 and "BENCH FAIL" not in text:
            raise ValueError(f"the netlist run of {name} ended with exit {status}")
        if "ACTIVITY FAIL" in text or "ACTIVITY to" not in text:
            raise ValueError(f"the netlist run of {name} has no clean window, see {base}.netlist.log")
        if options.window == "run":
            marks = (one(text, "MARK run_start_ns", "the netlist run"), one(text, "MARK run_end_ns", "the netlist run"))
        else:
            marks = (one(text, "FIGURE idle_start_ns", "the netlist run"),
                     one(text, "FIGURE idle_end_ns", "the netlist run"))
        if marks != (start, end):
            raise ValueError(f"the netlist run's window {marks} differs from the RTL's {(start, end)}")
        bench_passed = "BENCH PASS" in text and "BENCH FAIL" not in text
        if not bench_passed:
            failures = [line.strip() for line in text.splitlines() if "FAIL" in line][:3]
            print(f"{prefix}: the bench fails on the netlist: {' / '.join(failures)}", flush=True)

        # Move the activity from nets to cell pins
        status, _ = run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity.py"),
                         "--netlist", options.netlist, "--vcd", vcd, "--scope", "checks_power_tb.bench.dut",
                         "--pins", f"{base}.pins.vcd", "--nets", f"{base}.nets.tsv"],
                        f"{base}.activity.log", options.timeout, shown=r"activity:", prefix=prefix)
        if status != 0:
            raise ValueError("the activity could not be moved to the pins")
        os.remove(vcd)

        # Report power at the typical corner
        environment = dict(os.environ, LAYOUT_DEF=options.layout_def, POWER_NETLIST=options.netlist,
                           POWER_SPEF=options.spef, POWER_PARASITICS=options.parasitics, SDC=options.sdc,
                           POWER_VCD=f"{base}.pins.vcd", POWER_SCOPE="chip", POWER_REPORT=f"{base}.power.rpt")
        if os.path.exists(f"{base}.power.rpt"):
            os.remove(f"{base}.power.rpt")
        command = shlex.split(options.openroad) + ["-no_init", "-exit", "-threads", options.threads,
                                                   os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                "power.tcl")]
        print(f"{prefix}: running {' '.join(command)}", flush=True)
        with open(f"{base}.power.log", "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        if result.returncode != 0:
            raise ValueError(f"power report ended with exit {result.returncode}, see {base}.power.log")
        with open(f"{base}.power.log") as log:
            if options.parasitics == "extract" and "Nothing is extracted" in log.read():
                raise ValueError(f"the layout has no routed wires to extract, see {base}.power.log")
        groups, annotation, memories = read_power_report(f"{base}.power.rpt")
    except (ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"{prefix}: FAIL {error}")
        return 1

    def milliwatts(group):
        return groups[group][3] * 1000.0

    annotated = annotation["vcd"]
    coverage = 100.0 * annotated / (annotated + annotation["unannotated"])
    summary = {
        "workload": name,
        "window_ns": [round(window[0], 1), round(window[1], 1)],
        "netlist": options.netlist,
        "layout": options.layout_source or options.layout_def,
        "parasitics": annotation.get("parasitics", "unknown"),
        "bench_passed_on_netlist": bench_passed,
        "annotated_pct": round(coverage, 2),
        "standard_cell_mw": round(milliwatts("Sequential") + milliwatts("Combinational") + milliwatts("Clock"), 4),
        "clock_mw": round(milliwatts("Clock"), 4),
        "sram_mw": round(milliwatts("Macro"), 4),
        "pad_mw": round(milliwatts("Pad"), 4),
        "total_mw": round(milliwatts("Total"), 4),
    }
    summary["core_mw"] = round(summary["standard_cell_mw"] + summary["sram_mw"], 4)
    summary["sram_instances_mw"] = {memory: round(watts * 1000.0, 4) for memory, watts in sorted(memories.items())}
    with open(f"{base}.power.json", "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"{prefix}: standard cells {summary['standard_cell_mw']:.3f} mW, SRAMs {summary['sram_mw']:.3f} mW, "
          f"pads {summary['pad_mw']:.3f} mW, {coverage:.1f}% of pins annotated, parasitics {summary['parasitics']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
