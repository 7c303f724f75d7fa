#!/usr/bin/env python3
# Power targets from the three workloads

import argparse
import json
import os
import sys

WORKLOADS = ("workload", "half_load", "idle")
FIELDS = ("standard_cell_mw", "sram_mw", "core_mw", "pad_mw", "annotated_pct", "parasitics",
          "bench_passed_on_netlist", "window_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the workloads' NAME.power.json")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--half-max-pct", type=float, required=True)
    parser.add_argument("--least-annotated-pct", type=float, required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    results = {}
    try:
        for workload in WORKLOADS:
            path = os.path.join(options.folder, f"{workload}.power.json")
            with open(path) as handle:
                results[workload] = json.load(handle)
            missing = [field for field in FIELDS if field not in results[workload]]
            if missing:
                raise ValueError(f"{path} lacks {', '.join(missing)}")
    except (OSError, ValueError) as error:
        print(f"power targets: FAIL {error}")
        return 1

    full = results["workload"]
    half = results["half_load"]
    idle = results["idle"]
    if full["standard_cell_mw"] <= 0.0 or full["core_mw"] <= 0.0:
        print("power targets: FAIL full load shows no power")
        return 1
    idle_pct = 100.0 * idle["standard_cell_mw"] / full["standard_cell_mw"]
    half_pct = 100.0 * half["core_mw"] / full["core_mw"]

    # Write the table and the figures
    lines = [f"layout {full.get('layout', 'unknown')}, netlist {full.get('netlist', 'unknown')}",
             "workload   standard cells  SRAMs      core       pads       annotated  parasitics  bench on netlist"]
    for workload in WORKLOADS:
        result = results[workload]
        lines.append(f"{workload:<10} {result['standard_cell_mw']:10.3f} mW {result['sram_mw']:7.3f} mW "
                     f"{result['core_mw']:7.3f} mW {result['pad_mw']:7.3f} mW {result['annotated_pct']:6.1f}%   "
                     f"{result['parasitics']:<11} {'passes' if result['bench_passed_on_netlist'] else 'FAILS'}")
    lines += [
        f"idle standard-cell power is {idle_pct:.1f}% of full load (target at most {options.idle_max_pct:g}%)",
        f"half-load core power is {half_pct:.1f}% of full load (target at most {options.half_max_pct:g}%)",
        f"full-load core power {full['core_mw']:.3f} mW, of which SRAMs {full['sram_mw']:.3f} mW",
    ]
    estimates = ["SRAM power comes from the kit's typical-only Liberty model, so every figure with SRAMs is an estimate"]
    if any(result["parasitics"] != "extracted" for result in results.values()):
        estimates.append("the layout is not routed and wires are estimated, so every figure is an estimate")
    lines += [f"note: {estimate}" for estimate in estimates]
    for line in lines:
        print(f"power targets: {line}")
    print(f"FIGURE power_idle_standard_cell_pct {idle_pct:.2f}")
    print(f"FIGURE power_half_load_core_pct {half_pct:.2f}")
    print(f"FIGURE power_full_load_core_mw {full['core_mw']:.3f}")
    with open(options.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for memory, power in full.get("sram_instances_mw", {}).items():
            handle.write(f"full-load power of {memory} {power:.3f} mW\n")

    # Judge
    failures = []
    for workload, result in results.items():
        if result["annotated_pct"] < options.least_annotated_pct:
            failures.append(f"{workload} annotates {result['annotated_pct']:.1f}% of pins, "
                            f"below {options.least_annotated_pct:.0f}%")
        if not result["bench_passed_on_netlist"]:
            failures.append(f"the bench fails {workload} on the netlist, so its activity is in doubt")
    if idle_pct > options.idle_max_pct:
        failures.append(f"idle standard-cell power {idle_pct:.1f}% is above {options.idle_max_pct:g}%")
    if half_pct > options.half_max_pct:
        failures.append(f"half-load core power {half_pct:.1f}% is above {options.half_max_pct:g}%")
    for failure in failures:
        print(f"power targets: FAIL {failure}")
    if failures:
        return 1
    print("power targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
