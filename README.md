# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends. The chip is one flat level, `octans`, with 50 pads, eleven
SRAMs and about 31,000 standard cells, on a square die of 2,680 um.

![Layout of release 1.1: SRAMs in red, cell density in the channels and the spine, the west and north strips in grey, the density caps hatched, the keep-out in the south-east corner](runs/layout.png)

**Release 1.1: signed off.** Release 1.1 is commit 75e00e1. A clean
checkout of 946c4a3 with an empty `build/` rebuilt every result to the sealed
and filled GDS. Sign-off recorded that layout (`SIGNOFF PASS octans: 29
passed`, in the modes func, bist, shift and capture), the record was
committed, and the release sign-off of the same build, whose later commits
change no input of the layout, ended `SIGNOFF PASS octans: 30 passed`. The own checks, the
capture simulation, scan and BIST on the final netlist with delays, the power
and IR reports of three workloads and the hand-off views ran on that layout
(`runs/release_1_1.rst`). Every figure below names the run that made it,
`runs/runs.csv` lists the runs, and `runs/signoff.csv` holds the recorded
sign-off figures.

Release 1.0 (commit 30b41a4, `runs/release_1_0.rst`) stays buildable from its
own commit. Release 1.1 changes, with the reason for each (`doc/design_review.rst`, C8 to C12):

- The scan capture is a timed mode (`capture`, `scan_en` at 0, no exception
  between the domains, which share `core_clk` in test mode), and the shift
  mode times `scan_en` in the window the protocol gives it. Neither was timed
  in release 1.0. The capture met at once on the release 1.0 layout
  (`runs/capture_trial.rst`); `scan_en` missed setup by 0.89 ns.
- The layout flow draws the `scan_en` tree at detailed placement, in place of
  the chain of weak repeaters that placement had built, and repairs the
  capture mode beside the others. `scan_en` now has 2.80 ns of setup slack.
- The flow's parasitics follow sign-off's, so that it sees port paths as
  sign-off does (`spi_miso` in shift read -2.70 ns in the flow against +0.52
  ns at sign-off before).
- A capture simulation of the routed netlist with SDF at slow and fast
  compares every captured bit with the run without delays.
- The BIST bench run faults every membership compare group, which catches
  the comparator mutant that survived release 1.0. The RTL is unchanged.
- The clock report gives insertion delay and skew of each domain and branch
  in func and test mode (`runs/clock_report.rst`, `doc/integration.rst`).

## Targets

Every figure is from the layout that commit 946c4a3 builds, which release
1.1 signs off. The run column names the record under `runs/`:
`release_1_1.rst`, its own checks and hand-off, and `clock_report.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Die outline | square, 2,670 to 2,690 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | release_1_1 |
| Core utilization, core less the keep-out | 52% within half a point | 52.14% (`make check-utilization-routed`) | release_1_1, own checks |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns | met, worst slack +0.119 ns | release_1_1 |
| Setup in shift and capture (40 ns test clock, slow) | met | met, +0.319 ns (`spi_miso`) | release_1_1 |
| `scan_en` in shift, slow setup and fast hold | met | +2.795 ns, +0.280 ns | release_1_1 |
| Hold at slow, typical and fast, every mode | met | met, worst slack +0.133 ns (fast) | release_1_1 |
| Clock insertion at slow, core domain | (none) | 3.41 to 4.09 ns, mean 3.59 ns | clock_report |
| Throughput | 1 candidate per cycle | 1.0 (`bench_candidates_per_cycle`) | release_1_1 |
| Flops behind clock gates | at least 90% | 94.0% (5,605 of 5,961) | own checks |
| Idle standard-cell power | at most 15% of full load | 12.04% | own checks |
| Half-load core power, SRAMs included | at most 65% of full load | 58.55% (of 134.33 mW, estimate) | own checks |
| SRAM chip selects | none at idle, none on unused banks at half load | none | own checks |
| Static IR drop at full load | 1.6% per rail | 1.08% (13.0 mV at 135.1 mW, estimate) | release_1_1 |
| Static IR drop at 1.25 times full load | 2% per rail | 1.51% VDD, 1.27% VSS (estimate) | power reports |
| Standard cells | about 31,000 | 31,468 after synthesis, 29,805 logic cells, 44,355 placed | release_1_1 |
| DRC and LVS | clean | 0 markers, LVS passed | release_1_1 |
| Keep-out, 250 um square | empty on every layer, fill included | empty | own checks |
| Scan | four balanced chains | 1,491, 1,490, 1,490, 1,490 flops, shifted with SDF at three corners | own checks, final netlist |
| Scan capture | captured bits equal with and without delays | 5,929 captured bits equal at slow and fast (32 unknown in both runs, flops behind SRAM outputs) | final netlist |
| BIST | March test of all SRAMs, read over SPI | passes on the routed netlist, with SDF at three corners | own checks, final netlist |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates.

## Open

- Global routing leaves 1 track of overflow on 1 gcell edge; detailed routing
  resolves it with no violation.
- Two mutants survive, within the bars: the load hold's clear stuck at its
  own value (no effect, not decided by the proof) and a bank read enable
  left on during the S2/S8 bypass (its word is never used).
- The capture simulation runs one random pattern, so a capture fault is found
  only where that pattern exercises it. Its bad-input target needed the
  second of its patterns to catch the planted delay on release 1.1.
- The test clock reaches the load and SPI domains from a leaf of the core
  tree that the tree builder picks; the flow's capture and shift scenes
  repair what that leaves (`doc/constraints.rst`, Test clock latency).
- The `scan_en` tree drawn by the flow is reworked by later repairs (1,594
  cells, 4 to 18 deep, 3.0 to 8.6 ns at slow); it meets its timing.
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
| `make final-netlist-sims` | scan, capture and BIST on the routed netlist, without delays and with SDF |
| `make clock-report`, `make scan-enable-report`, `make test-mode-paths` | clock insertion and skew, the `scan_en` tree, and the worst shift and capture paths by domain pair, with sign-off's parasitics |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of each mode into `build/views/` |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes. The layout runs with 4 threads unless
`THREADS` says otherwise, and the records were made with 4. The thread count
is part of every stage's key, so the first stage built in an empty
`build/flow` records it in `build/flow/layout_threads.txt`, and a target that
would build a stage with another count stops with a message instead of
building the layout again (`make layout-threads-bad` shows it fail). The
pictures and reports of the layout (`picture`, `layout-picture`,
`routed-picture`, `congestion-map`, `timing`, `clock-report`,
`scan-enable-report`, `test-mode-paths`, `power-sources`, `views`, the layout
checks) read the built layout with any `THREADS` and build no stage: build it
first with `make gds`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocks, grid, scan and BIST
- `doc/interface.rst`: ports, SPI frames, registers, load packets, resets and the scan protocol
- `doc/integration.rst`: pads, supplies, clocks, power-up, test procedures and views, for the package and board
- `doc/design_review.rst`: the review findings and what covers them
- `doc/constraints.rst`, `doc/testbench.rst`, `doc/verification.rst`, `doc/checks.rst`
- `runs/`: the table of runs and a record of each run that decided something
