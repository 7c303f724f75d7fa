#!/usr/bin/env python3
# Bad input of the power reports

import os
import shutil
import sys

HEADER = "written by checks/power_reports_case.py, do not edit"
MEMORIES = [f"u_core.g_membership[{index}].u_membership_ram.u_macro" for index in range(3)] + \
    [f"u_core.g_bank[{index}].u_bank_ram.u_macro" for index in range(8)]
NET_TABLES = {"workload": None, "half_load": "selects_bad_half_load.tsv", "idle": "selects_bad_idle.tsv"}

# Standard cells (internal, switching W), SRAM W each, and drops in mV of VDD and VSS
LOADS = {
    "workload": ((0.030, 0.012), 0.007, 13.0, 11.0),
    "half_load": ((0.018, 0.007), 0.004, 8.0, 7.0),
    "idle": ((0.004, 0.001), 0.0, 1.0, 1.0),
}
SCALED_MV = (30.0, 14.0)
CELLS = (("u_core.u_sequencer.state_reg", "sg13g2_dfrbpq_1", "", "core_clk", 0.5),
         ("_100_", "sg13g2_nand2_1", "", "core_clk", 0.3),
         ("clkbuf_0_core_clk", "sg13g2_buf_8", "core_clk", "core_clk", 0.2))


def ir_log(path, total_mw, drops):
    with open(path, "w") as handle:
        handle.write(f"# {HEADER}\nIR_TOTAL_MW {total_mw:.4f}\n")
        for rail, drop in zip(("VDD", "VSS"), drops):
            handle.write(f"Net              : {rail}\nTotal power      : {total_mw / 1000.0:.2e} W\n"
                         f"Average IR drop  : {drop / 2000.0:.2e} V\nWorstcase IR drop: {drop / 1000.0:.2e} V\n"
                         f"Percentage drop  : {100.0 * drop / 1200.0:.2f} %\nIR_DONE {rail}\n")


def main():
    folder = sys.argv[1]
    cases = os.path.dirname(os.path.abspath(folder))
    os.makedirs(folder, exist_ok=True)
    for name, ((internal, switching), sram, vdd_mv, vss_mv) in LOADS.items():
        stem = os.path.join(folder, name)
        cells = [(cell, kind, network, data, internal * share, switching * share)
                 for cell, kind, network, data, share in CELLS]
        sequential = cells[0][4:]
        combinational = cells[1][4:]
        clock = cells[2][4:]
        total = internal + switching + 11 * sram

        # Power report in the timer's layout
        with open(f"{stem}.power.rpt", "w") as handle:
            handle.write(f"parasitics extracted\nGroup Internal Switching Leakage Total\n")
            for group, (first, second) in (("Sequential", sequential), ("Combinational", combinational),
                                           ("Clock", clock), ("Macro", (11 * sram, 0.0)), ("Pad", (0.0, 0.0))):
                handle.write(f"{group:20s} {first:e} {second:e} 0.000000e+00 {first + second:e}\n")
            handle.write(f"{'Total':20s} {internal + 11 * sram:e} {switching:e} 0.000000e+00 {total:e}\n")
            for memory in MEMORIES:
                escaped = memory.replace("[", "\\[").replace("]", "\\]")
                handle.write(f" {sram:e} 0.000000e+00 0.000000e+00 {sram:e} {escaped}\n")
            handle.write("vcd 100\nunannotated 0\n")
        with open(f"{stem}.power.instances.tsv", "w") as handle:
            handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_network\tdata_clocks\n")
            for memory in MEMORIES:
                handle.write(f"{memory}\tRM_IHPSG13_2P_256x32_c2_bm_bist\t{sram}\t0.0\t0.0\t\tcore_clk\n")
            for cell, kind, network, data, first, second in cells:
                handle.write(f"{cell}\t{kind}\t{first}\t{second}\t0.0\t{network}\t{data}\n")
        with open(f"{stem}.power.json", "w") as handle:
            handle.write(f'{{"comment": "{HEADER}", "layout": "tests/cases", "netlist": "tests/cases/selects_bad.v", '
                         f'"parasitics": "extracted", "window_ns": [0.0, 10000.0], "annotated_pct": 100.0, '
                         f'"bench_passed_on_netlist": true}}\n')

        # Chip selects, and both rails
        if NET_TABLES[name]:
            shutil.copy(os.path.join(cases, NET_TABLES[name]), f"{stem}.nets.tsv")
        else:
            with open(f"{stem}.nets.tsv", "w") as handle:
                handle.write(f"# {HEADER}\n# window 10000000 ps\nnet\thigh_ps\tunknown_ps\ttoggles\n")
                for bit in range(19):
                    handle.write(f"mem_select[{bit}]\t5000000\t0\t1000\n")
        ir_log(f"{stem}.ir.log", 1000.0 * total, (vdd_mv, vss_mv))
        for rail, drop in (("VDD", vdd_mv), ("VSS", vss_mv)):
            volts = (1.2 - drop / 1000.0) if rail == "VDD" else drop / 1000.0
            with open(f"{stem}.{rail}.voltage.csv", "w") as handle:
                handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                handle.write(f"_100_,{rail},Metal1,1340.0,1340.0,{volts:.6f}\n")
                handle.write(f"clkbuf_0_core_clk,{rail},Metal1,400.0,400.0,{1.2 if rail == 'VDD' else 0.0:.6f}\n")
        if name == "workload":
            ir_log(os.path.join(folder, "workload_scaled.ir.log"), 1250.0 * total, SCALED_MV)
    print(f"power reports case: wrote {folder}")


if __name__ == "__main__":
    main()
