# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends. The chip is one flat level, `octans`, with 50 pads, eleven
SRAMs and about 31,000 standard cells.

![Routed layout](runs/routed_layout.png)

**Status: not signed off.** The last whole sign-off run, `release_signoff`
(`runs/release_signoff.rst`, layout built from commit 694fd5c, which later
commits rebuild bit for bit), passes every check but the shift mode's hold and
removal, which stand open in `signoff/pending`. Every figure below names the
run that made it, and `runs/runs.csv` lists the runs. The RTL is frozen since
23 December 2026.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns | met, worst slack +0.061 ns | release_signoff |
| Hold at slow and fast, func and bist | met | met, worst slack +0.116 ns (fast) | release_signoff |
| Setup and hold in shift mode | met | setup met (+0.452 ns); hold -2.833 ns and removal -2.306 ns: **open** | release_signoff |
| Throughput | 1 candidate per cycle | 1.000 (`bench_candidates_per_cycle`) | release_signoff |
| Flops behind clock gates | at least 90% | 94.2% (5,605 of 5,949) | own checks, runs/own_checks.rst |
| Idle standard-cell power | at most 15% of full load | 11.5% (5.50 of 47.90 mW) | own checks |
| Half-load core power, SRAMs included | at most 65% of full load | 57.9% (72.5 of 125.3 mW, estimate) | own checks |
| SRAM chip selects | none at idle, none on unused banks at half load | none | own checks |
| Static IR drop | 1.6% per rail at full load (2% at 1.25 times) | 1.04% (12.5 mV at 134.4 mW, estimate) | release_signoff |
| Core utilization, core less keep-out | 52% | 53.2% | release_signoff |
| Standard cells | about 31,000 | 29,755 logic cells, 31,412 after synthesis, 43,749 placed | release_signoff |
| DRC and LVS | clean | clean | release_signoff |
| Scan | four balanced chains | 1,488, 1,487, 1,487, 1,487 flops, shift simulated | own checks |
| BIST | March test of all SRAMs, read over SPI | passes on the routed netlist | own checks |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates.

## Building

The project builds from its own checkout with the installed tools. It needs
the `signoff` command, which is the project's sign-off, and the tools named
in `tools/README.rst` (synthesis, place and route, simulation and equivalence,
with their versions and the step each one runs), OpenROAD, KLayout,
Verilator, Python 3 and, for `make model`, the Debian package rumur.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off of the RTL bench, mutants and coverage, the flow through detailed placement with its checks and the equivalence proof, sign-off's early run on the placed design, and the model and own-check tests |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own checks |
| `make sim` | every testbench run in Verilator |
| `make model` | the pipeline model check (outside CI) |
| `make own-checks` | scan shift, unknown outputs, BIST, power, clock gating and chip selects on the layout |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocks, grid, scan and BIST
- `doc/interface.rst`: ports, SPI frames, registers, load packets and resets
- `doc/design_review.rst`: the review findings and what covers them
- `doc/constraints.rst`, `doc/testbench.rst`, `doc/verification.rst`, `doc/checks.rst`
- `runs/`: the table of runs and a record of each run that decided something
