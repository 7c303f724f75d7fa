# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends. The chip is one flat level, `octans`, with 50 pads, eleven
SRAMs and about 31,000 standard cells, on a square die of 2,680 um.

![Layout of release 1.2: SRAMs in red, cell density in the channels and the spine, the west and north strips in grey, the density caps hatched, the keep-out in the south-east corner](runs/layout.png)

**Release 1.2: signed off.** Release 1.2 is commit 33abf4e. A clean
checkout of 88628f7 with an empty `build/` rebuilt every result to the
sealed and filled GDS. Sign-off recorded that layout (`SIGNOFF PASS octans: 29
passed`, in the modes func, bist, shift and capture), the record was
committed (33abf4e), and `make release` on the same build, which rebuilt
nothing, ended `SIGNOFF PASS octans: 30 passed` and `release: PASS`. The own checks, the capture
simulation, scan and BIST on the final netlist with delays, the power and IR
reports of three workloads and the hand-off views ran on that layout
(`runs/release_1_2.rst`). Every figure below names the run that made it,
`runs/runs.csv` lists the runs, and `runs/signoff.csv` holds the recorded
sign-off figures.

Releases 1.0 (commit 30b41a4, `runs/release_1_0.rst`) and 1.1 (commit
75e00e1, `runs/release_1_1.rst`) stay buildable from their own commits.
Release 1.2 takes the clock power out of the idle chip. The part idles
between jobs in fanless cabinets, and release 1.1 spent 5.47 of its 6.86 mW
of idle standard-cell power on clock branches that had no root-level gate
(`runs/idle_power_1_1.rst`). Release 1.2 changes, with the reason for each
(`doc/design_review.rst`, C13 to C17 and G1 to G8):

- Every core register sits one clock gate below the trunk. An always-on gate
  (enable tied high, for delay matching) clocks the 119 registers that notice
  work at idle: the SPI slave's core side, the load FIFO's write pointer
  synchronizer, reset control and the new clock control. A host gate (register
  file, loader, FIFO read pointer), a run gate (sequencer, adder tree, accept
  unit) and a BIST controller gate open for a register access, a load word, a
  run, a readout or BIST, with enables registered on the always-on clock and
  held eight edges after the last activity. The interface is unchanged. The
  plan's changed sections had a review of their own (G1 to G8), whose
  structure finding made every gate one level below the trunk.
- Idle standard-cell power fell from 6.86 mW (12.0% of full load) to 2.43 mW
  (4.4%), against the specification's target of 6% from this release on.
  Half-load core power is 58.2% of full load (58.5% before).
- The tree builder had moved the root-level gates towards their registers
  (C17); the flow now holds them at the hub.
- The `scan_en` tree stays as drawn, with a late branch for the registers on
  the inverted clock (C16), and pictures and reports build no stage, while a
  stage given another thread count stops (C15).
- New own checks: no gated core register is clocked in the idle window
  (`make check-idle-clocks`), the host, run and BIST controller gates close
  after each kind of work (`make check-gates`, which catches sign-off's one
  surviving mutant of the new gating), and the gating share leaves out a gate
  whose enable is tied high. `make power-branches` splits power by clock
  branch and unit.
- The placed netlist's equivalence proof now starts from a reset
  (`tools/README.rst`).

| Power of the standard cells at typical (`make power-reports`) | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Full load | 56.96 mW | 55.70 mW |
| Half load, core with SRAMs, share of full load | 58.5% | 58.2% |
| Idle | 6.86 mW, 12.0% | 2.43 mW, 4.4% |
| Idle clock network | 5.37 mW | 1.41 mW |

## Targets

Every figure is from the layout that commit 88628f7 builds, which release
1.2 signs off. The run column names the record under `runs/`:
`release_1_2.rst`, its own checks and hand-off, and `clock_report.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Die outline | square, 2,670 to 2,690 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | release_1_2 |
| Core utilization, core less the keep-out | 52% within half a point | 51.76% (`make check-utilization-routed`) | release_1_2, own checks |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns | met, worst slack +0.424 ns | release_1_2 |
| Setup in shift and capture (40 ns test clock, slow) | met | met, +0.722 ns (`spi_miso`) | release_1_2 |
| `scan_en` in shift, slow setup and fast hold | met | +6.025 ns, +0.199 ns | release_1_2 (`make test-mode-paths`) |
| Hold at slow, typical and fast, every mode | met | met, worst slack +0.111 ns (fast) | release_1_2 |
| Clock insertion at slow, core domain | (none) | 2.99 to 4.10 ns, mean 3.26 ns | clock_report |
| Throughput | 1 candidate per cycle | 1.0 (`bench_candidates_per_cycle`) | release_1_2 |
| Flops behind clock gates | at least 90% | 95.6% (5,713 of 5,976; the tied-open always-on gate not counted) | own checks |
| Idle standard-cell power | at most 6% of full load (from release 1.2) | 4.4% (2.43 of 55.70 mW) | own checks, power reports |
| Gated core registers clocked at idle | none | none of 5,859 (`make check-idle-clocks`) | own checks |
| Half-load core power, SRAMs included | at most 65% of full load | 58.2% (of 133.07 mW, estimate) | own checks |
| SRAM chip selects | none at idle, none on unused banks at half load | none | own checks |
| Static IR drop at full load | 1.6% per rail | 1.04% VDD, 0.97% VSS (at 133.5 mW, estimate) | release_1_2 |
| Static IR drop at 1.25 times full load | 2% per rail | 1.41% VDD, 1.18% VSS (estimate) | power reports |
| Standard cells | about 31,000 | 31,599 after synthesis, 29,978 logic cells, 43,076 placed | release_1_2 |
| DRC and LVS | clean | 0 markers, LVS passed | release_1_2 |
| Keep-out, 250 um square | empty on every layer, fill included | empty | own checks |
| Scan | four balanced chains | 1,494 flops each, shifted with SDF at three corners | own checks, final netlist |
| Scan capture | captured bits equal with and without delays | 5,850 captured bits equal at slow and fast (126 unknown in both runs) | final netlist |
| BIST | March test of all SRAMs, read over SPI | passes on the routed netlist, with SDF at three corners | own checks, final netlist |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates.

## Open

- Global routing leaves 4 tracks of overflow on 4 gcell edges (1 on 1 in
  release 1.1); detailed routing resolves them with no violation.
- Three mutants survive, within the bars (27 of 30 caught, 20 of 20 control):
  the load hold's clear stuck at its own value, a bank read enable left on
  during the S2/S8 bypass, and, new, bit 0 of the run gate's linger count
  inverted, which holds the run gate open for ever. The locked bench cannot
  see a gate that stays open; `make check-gates` catches that mutant
  (`check-gates-bad`).
- The capture simulation runs one random pattern. 126 captured bits are
  unknown in both of its runs (32 in release 1.1), and the cause was not
  looked into.
- The root-level gates stand at the hub, but the tree builder delays the
  shallow branches ahead of their gates, so the gates' clock inputs spread
  over 0.74 ns at slow while the registers' branch means agree within 0.15 ns.
- The faults on the enable pins of the four gates that `test_mode` holds open
  are not observed by scan.
- The eleven BIST clock gates hang on a tap that runs at idle (0.34 mW); a
  second gate level would stop it and is not taken.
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
| `make own-checks` | scan shift, unknown outputs, BIST, power, idle clocks, the gates' closing (RTL), clock gating and chip selects on the layout |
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
