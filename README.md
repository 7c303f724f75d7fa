# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends. The chip is one flat level, `octans`, with 50 pads, eleven
SRAMs and about 31,000 standard cells, on a square die of 2,680 um.

![Layout of release 1.0: SRAMs in red, cell density in the channels and the spine, the west and north strips in grey, the density caps hatched, the keep-out in the south-east corner](runs/layout.png)

**Release 1.0: signed off.** Release 1.0 is commit 30b41a4. A clean
checkout of 35b7f7a with an empty `build/` rebuilt
every result to the sealed and filled GDS. Sign-off recorded that layout
(`SIGNOFF PASS octans: 29 passed`), the record was committed as 30b41a4, and
the release sign-off of the same build at that commit, which changes no input
of the layout, ended `SIGNOFF PASS octans: 30 passed`. The own checks, the
power and IR reports of three workloads, scan and BIST on the final netlist
with delays and the hand-off views all passed on that layout
(`runs/release_1_0.rst`). Every figure below names the run that made it,
`runs/runs.csv` lists the runs, and `runs/signoff.csv` holds the recorded
sign-off figures. The RTL is frozen since 23 December 2026; the two changes
after the freeze are the soft reset sequence and the dropped-access flag of
the review of the landed design (`doc/design_review.rst`, C1 and C2).

## Targets

Every figure is from the layout that commit 35b7f7a builds, which release
1.0 signs off. The run column names the record under `runs/`:
`release_1_0.rst`, `own_checks.rst`, `power_reports.rst` and the two
`final_netlist_*.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Die outline | square, 2,670 to 2,690 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | release_1_0 |
| Core utilization, core less the keep-out | 52% within half a point | 51.98% (`make check-utilization-routed`) | release_1_0, own checks |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns | met, worst slack +0.242 ns | release_1_0 |
| Setup in shift (40 ns test clock, slow) | met | met, +0.521 ns | release_1_0 |
| Hold at slow, typical and fast, every mode | met | met, worst slack +0.130 ns (fast) | release_1_0 |
| Throughput | 1 candidate per cycle | 1.0 (`bench_candidates_per_cycle`) | release_1_0 |
| Flops behind clock gates | at least 90% | 94.0% (5,605 of 5,961) | own checks |
| Idle standard-cell power | at most 15% of full load | 12.0% (6.85 of 57.06 mW) | own checks, power reports |
| Half-load core power, SRAMs included | at most 65% of full load | 58.5% (78.61 of 134.43 mW, estimate) | own checks, power reports |
| SRAM chip selects | none at idle, none on unused banks at half load | none | own checks, power reports |
| Static IR drop at full load | 1.6% per rail | 1.07% (12.8 mV at 135.3 mW, estimate) | release_1_0 |
| Static IR drop at 1.25 times full load | 2% per rail | 1.45% VDD, 1.18% VSS (estimate) | power reports |
| Standard cells | about 31,000 | 31,468 after synthesis, 29,805 logic cells, 43,813 placed | release_1_0 |
| DRC and LVS | clean | 0 markers, LVS passed | release_1_0 |
| Keep-out, 250 um square | empty on every layer, fill included | empty | own checks |
| Scan | four balanced chains | 1,491, 1,490, 1,490, 1,490 flops, shifted with SDF at three corners | own checks, final netlist |
| BIST | March test of all SRAMs, read over SPI | passes on the routed netlist, with SDF at three corners | own checks, final netlist |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates.

## Open

- Global routing leaves 2 tracks of overflow on 2 gcell edges at two lane
  channel mouths, down from 110 on 92; detailed routing resolves them with no
  violation (`runs/outline_and_congestion.rst`).
- Three mutants survive, within the bars: the load hold's clear stuck at its
  own value (no effect, not decided by the proof), a bank read enable left on
  during the S2/S8 bypass (its word is never used), and the BIST membership
  comparator's condition stuck at 0, which the stuck-bit BIST pass does not
  catch for a reason not yet found.
- `scan_en` and the scan capture pulse are not timed in any mode; the scan
  protocol keeps `scan_en` static near clock edges (`doc/constraints.rst`).
- Power and IR figures rest on the kit's typical-only SRAM model and are
  estimates.

## Building

The project builds from its own checkout with the installed tools. It needs
the `signoff` command, which is the project's sign-off, and the tools named
in `tools/README.rst` (synthesis, place and route, simulation and equivalence,
with their versions and the step each one runs), OpenROAD, KLayout,
Verilator, Python 3 and, for `make model`, the Debian package rumur.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off of the RTL bench, mutants and coverage, the flow through detailed placement with its checks and the equivalence proof, sign-off's early run on the placed design, and the model, own-check and report-check tests |
| `make signoff` | rebuilds everything to GDS, runs the whole sign-off with `--record` (commit `runs/signoff.csv` after it), the own checks, the routed utilization and keep-out checks and the worst paths |
| `make handoff` | power and IR reports of three workloads, scan and BIST on the final netlist with delays, the hand-off views and their read-back |
| `make release` | the same sign-off with `--release`, which compares its figures with the committed record, and then `make handoff` |
| `make sim` | every testbench run in Verilator |
| `make model` | the pipeline model check (outside CI) |
| `make own-checks` | scan shift, unknown outputs, BIST, power, clock gating and chip selects on the layout |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of each mode into `build/views/` |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes. The layout runs with 4 threads unless
`THREADS` says otherwise, and the records were made with 4.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocks, grid, scan and BIST
- `doc/interface.rst`: ports, SPI frames, registers, load packets, resets and the scan protocol
- `doc/integration.rst`: pads, supplies, clocks, power-up, test procedures and views, for the package and board
- `doc/design_review.rst`: the review findings and what covers them
- `doc/constraints.rst`, `doc/testbench.rst`, `doc/verification.rst`, `doc/checks.rst`
- `runs/`: the table of runs and a record of each run that decided something
