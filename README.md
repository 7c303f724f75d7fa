# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends or a load packet is rejected. The chip is one flat level,
`octans`, with 50 pads, eleven SRAMs, about 31,000 standard cells and 175
groups of spare cells, on a square die of 2,680 um.

![Layout of release 1.3, the base of release 1.4: SRAMs in red, cell density in the channels and the spine, the west and north strips in grey, the density caps hatched, the keep-out in the south-east corner](runs/layout.png)

**Release 1.5: signed off and released.** Release 1.5 is commit 059ed18; the
commits after it add records and documents, and run CI's two bench bad cases
side by side (30752db), which changes no build input. A clean checkout of 059ed18
with an empty `build/` ran `make signoff`: it rebuilt the base, found it and
the ECO's layout equal to the committed digest, and signed off both levels
(`SIGNOFF PASS octans: 29 passed`, `SIGNOFF PASS octans_eco1: 30 passed`),
with every own check of both layouts passing, in 115 minutes. Its figures are
in `runs/signoff.csv` (commit e19b635). `make release` on the same build then
found no stage to rebuild and signed off both levels again with `--release`
against that record (`SIGNOFF PASS octans: 30 passed`, `SIGNOFF PASS
octans_eco1: 31 passed`), with the own checks and the hand-off of the ECO's
layout beside it, in 66 minutes (`runs/release_1_5.rst`, verdicts in
`runs/signoff_1_5_record_2.txt` and `runs/signoff_1_5_release.txt`). An
earlier record run, of e5a3718, failed sign-off's macro check on the bench's
bank SRAM model, which could not be built alone; 9660e75 fixed it. A CI trial
of 059ed18 passed (`runs/ci_trials.rst`). The table below gives release 1.5,
which ships.

**Releases 1.3 and 1.4: signed off.** Release 1.3 is commit f44d78c (its record) and
release 1.4 is commit a28e707 (its record). A clean checkout of 00e18ac with
an empty `build/` rebuilt the base to the sealed and filled GDS and signed it
off (`SIGNOFF PASS octans: 29 passed`, in the modes func, bist, shift and
capture, `runs/release_1_3.rst`). A clean checkout of 2874d9b, brought to
e746d0a before its sign-off with no input of a layout stage changed, then ran
one `make signoff` for both releases: it rebuilt the base, found it equal to
the committed digest of release 1.3, built ECO 1 on it, and signed off both
levels (`SIGNOFF PASS octans: 29 passed` with the same figures, and `SIGNOFF
PASS octans_eco1: 30 passed`, the frozen check of the metal-only change
included), with every own check of both layouts passing. `make handoff` on
that build then ran the power and IR reports, scan, capture and BIST with
delays and the views of the ECO's layout (`runs/release_1_4.rst`). Every
figure below names the run that made it, `runs/runs.csv` lists the runs, and
`runs/signoff.csv` holds the recorded figures of both levels.

Releases 1.0 (commit 30b41a4, `runs/release_1_0.rst`), 1.1 (commit 75e00e1,
`runs/release_1_1.rst`) and 1.2 (commit 33abf4e, `runs/release_1_2.rst`) stay
buildable from their own commits.

### Release 1.5: test closure of the shipped part

Release 1.5 closes the test gaps that the review of release 1.4 found (C20 to
C25 in `doc/design_review.rst`) with the plan's changes, which had a plan
review of their own (R6 to R9). The RTL, the three workloads and the base
layout are those of release 1.3; the testbench and ECO 1 changed.

- Three mutants of sign-off's draw had survived the bench since release 1.2.
  The bench's bank SRAM model now reports a read of the address that the
  other port writes at the same edge, so the read enable left on during the
  S2/S8 bypass fails the collisions and halt runs. The load hold mutant was
  planned to be proved harmless by the equivalence checker, but the checker
  found it not equivalent at `load_ready`, which rises one `load_clk` cycle
  early after each soft reset, so the soft_reset run now checks that time.
  The run gate's linger mutant keeps the gate open at idle, about 9% of full
  load against the 6% target, and `make check-gates` is its test. Sign-off's
  mutants now leave only that one (`doc/testbench.rst`, Sign-off mutants).
  `make bench-collision-bad` and `make bench-load-hold-bad` show the two new
  checks failing on the mutated RTL.
- ECO 1 is revised in metal and via layers alone: its register joins scan
  chain 2 between IRQ_ENABLE bits 1 and 0, on the host clock branch, with its
  scan enable from the `scan_en` tree, so that chain has 1,495 flops (C22).
  The layout script finds the nets it taps by query from the registers they
  serve (C23), and `make eco1-connections` shows the ECO without the stitch
  making exactly release 1.4's connections. The ECO's layout step writes its
  own chain report, the chain check leaves out only the unused spare flops,
  and `make eco1-scan-bad` fails on the same ECO without the stitch (R7).
  `make check-eco-register` writes the register over SPI, captures it and
  reads it at its place in the chain, and fails on copies with its output
  stuck at 0 or 1.
- Synthesis stops before it starts when an installed tool differs from the
  versions frozen in `tools/versions.txt` (C25, `make tool-versions-bad`).
  The frozen KLayout Python module was corrected to 0.30.12, which wrote
  every base GDS from release 1.3 on.
- `make signoff` signs off the two levels side by side at 7 threads each,
  and `make release` first shows that the record run's build is up to date
  and then runs the release sign-offs beside the own checks and the hand-off
  (R6, C20).

![Scan stitch of the ECO 1 register on chain 2 in the routed layout: the register (purple) between IRQ_ENABLE bits 1 and 0 (green), its scan in (blue), scan out (magenta, clipped) and scan enable (amber), the ECO's other spare cells in red; drawn by `make eco1-stitch-picture` from the ECO layout of the first record run of release 1.5, and drawn the same, byte for byte, from the second](runs/eco1_stitch_1_5.png)

### Release 1.3: spare cells in the base

Once the base layers of a chip are made, a fix without spare cells costs a
full mask set. Release 1.3 places 175 spare groups after global placement
(C18 in `doc/design_review.rst`), each a scan flop with an asynchronous reset,
a NAND, a NOR, an AND-OR-invert gate, a multiplexer, an inverter and a tie of
each level, tied off, fixed and left out of the chains, the clock tree and
the repairs. Every standard cell has each kind within 106 um (the
specification's figure is 110 um), and the host logic has its groups closer
together. The RTL, the testbench and the workloads are those of release 1.2.
The plan of the groups had a review of its own (R1 to R5 and P1 to P15), and
`runs/spare_cells_1_3.rst` records the six placement trials, whose first
groups did not fit the utilization band. The worst setup path at slow moved
from the loader's SRAM read-out (+0.424 ns in release 1.2) to the register
file's read data bit 2 (+0.103 ns), whose long wire from its last gate the
spare groups lengthened. The capture simulation's 126 unknown bits of release
1.2 were SRAM read data at power-up; the capture run now clears the SRAMs by
BIST first, as a test program must, and fails on any unknown bit (C19).

From release 1.3 on, the base's RTL, constraints, flow scripts, synthesis
script and tool versions stay as release 1.3 has them. `eco/base_1_3.digest`
holds every placed cell with its place and orientation, fill included, and a
hash of each front-end layer of the GDS, and `make` stops an ECO when the
rebuilt base or the ECO's own GDS differs from it (`make base-digest-bad`
shows it fail).

![Spare groups of release 1.4 (orange), the three groups that ECO 1 used (red) and the 26 nets that it rerouted (blue), over the cells (light blue) and the SRAMs (grey)](runs/spare_map_eco1.png)

### Release 1.4: ECO 1, the packet-error interrupt, in metal

A controller's firmware asked for an interrupt when a load packet is rejected,
instead of polling STATUS for PACKET_ERROR. From release 1.4, IRQ_ENABLE bit 2
enables that source, and `irq` is then also asserted while
STATUS.PACKET_ERROR is set (`doc/interface.rst`). The change is made in the
metal and via layers of the routed release 1.3 base alone:

- `eco/eco1/rtl.patch` and `eco/eco1/bench.patch` change a copy of the RTL and
  the testbench under `build/eco1/source`; `rtl/` and `tb/` stay equal to the
  locked copies. The bench patch adds checks to the `load_port`, `resets`,
  `soft_reset` and `spi` runs and no run (`doc/testbench.rst`, ECO 1 bench
  patch).
- `eco/eco1/layout.tcl` starts from the base's routed database, maps the new
  register and its write onto the spare group nearest IRQ_ENABLE and `irq`
  and the read-back onto the two nearest the base gate that drives read data
  bit 2, reconnects one flop and eight gates, and reroutes the 26 nets that it
  touched. No cell is added, moved or resized.
- `signoff/octans_eco1.toml` signs the ECO off with the locked limits, the
  patched copy as its design, the resynthesized patched RTL for the
  equivalence proof, and a frozen table of the ports, pins, pin order,
  outline and base layers of the start.

## Targets

The shipped part is the ECO's layout of release 1.5, ECO 1 with its register
on scan chain 2. Every figure is from the release run of release 1.5 (`make
release` on the build of the clean checkout of 059ed18 that `make signoff`
built and signed off, `runs/release_1_5.rst`): sign-off figures from its
`--release` runs, which equal the record run's, and the power, IR, capture
and BIST figures from its hand-off of the ECO's layout. The base column is
the same run's `octans` level and own checks of the base, whose figures
equal those of the release 1.3 and 1.4 record runs to the last digit. Release
1.4's ECO, without the stitch, had the same figures apart from the scan,
capture and rerouted-net rows (`runs/release_1_4.rst`).

| Target | Limit | Release 1.5 (ECO 1 with the stitch, ships) | Release 1.3 (base) |
| --- | --- | --- | --- |
| Die outline | square, 2,670 to 2,690 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | the same |
| Core utilization, core less the keep-out, spares included | 52% within half a point | 52.35% | 52.35% |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns | met, +0.226 ns (the ECO's read data path +0.227 ns) | met, +0.103 ns (release 1.2: +0.424 ns) |
| Setup in shift and capture (40 ns test clock, slow) | met | +0.819 ns | +0.819 ns |
| Hold at slow, typical and fast, every mode | met | +0.105 ns (fast) | +0.105 ns (fast) |
| Throughput | 1 candidate per cycle | 1.0 | 1.0 |
| Flops behind clock gates | at least 90% | 92.9% (5,714 of 6,151) | 92.9% (5,713 of 6,151; the 175 spare flops count as ungated) |
| Idle standard-cell power | at most 6% of full load | 4.2% (2.346 of 55.397 mW) | 4.2% (2.346 of 55.390 mW) |
| Gated core registers clocked at idle | none | none | none |
| Half-load core power, SRAMs included | at most 65% of full load | 58.1% (estimate) | 58.1% (estimate) |
| SRAM chip selects | none at idle, none on unused banks at half load | none | none |
| Static IR drop at full load (sign-off) | 1.6% per rail | 1.06% (estimate) | 1.06% (estimate) |
| Static IR drop at 1.25 times full load | 2% per rail | 1.42% VDD, 1.20% VSS (estimate) | 1.42% VDD, 1.20% VSS (estimate) |
| Standard cells | about 31,000 | 31,549 after synthesis of the patched RTL, 44,522 placed | 31,599 after synthesis, 29,978 logic cells, 44,522 placed |
| DRC and LVS | clean | 0 markers, LVS passed | 0 markers, LVS passed |
| Keep-out, 250 um square | empty on every layer, fill included | empty | empty |
| Scan | four balanced chains, spares outside | 1,495 flops on chain 2 with the ECO's register, 1,494 on the others, the 174 unused spare flops outside | 1,494 flops each, the 175 spare flops outside |
| Scan capture | captured bits equal with and without delays | 5,977 bits equal at slow and fast, none unknown | 5,976 bits equal at slow and fast, none unknown |
| BIST | March test of all SRAMs, read over SPI | passes, with SDF at three corners | passes, with SDF at three corners |
| Spare cells | each kind within 110 um of every cell | 175 groups, 9 cells used; the free spares' reach is reported, 134 um at most (a free NAND, beside the register file) | 175 groups, 106 um at most |
| Metal-only change | no cell added, moved or resized; base layers frozen | 0 added, moved, resized or removed; 32 nets rerouted (28 by the script); frozen check passed; DEF and GDS equal the base digest | rebuilt base equals its digest |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates.

## Open

- Releases 1.3 and 1.4 never ran `make release`; release 1.5, which ships
  their base unchanged, is the first that did.
- Sign-off's mutant check still counts the run gate's linger mutant as a
  survivor (49 of 53 caught, 3 equivalent), because it runs the bench alone.
  `make check-gates` fails on exactly that mutant and is its test.
- `make load-hold-proof` ends NOT-EQUIVALENT on the load hold mutant, as it
  must now that the mutant is known to change `load_ready`; the target is
  kept as the record of that finding and is not run by CI or `make signoff`.
  Its witness was incomplete, and the port difference was shown in
  simulation only.
- The ECO register test runs without delays. The hand-off's scan shift and
  capture runs with delays shift chain 2 with the register on it, but do not
  write the register over SPI or check its bit.
- A fix of ten gates draws on the two or three nearest groups, and only the
  nearest spare of each kind is checked (review P1). After ECO 1 the nearest
  free NAND and NOR beside the register file lie 134 um away; `check-spares`
  reports that reach on the ECO's layout without judging it.
- The unused spare flops are on no scan chain. The enable-pin faults of the
  four gates that `test_mode` holds open are not observed by scan either
  (G7, accepted, since its fix is an RTL change of the frozen base).
- The `scan_en` tree net that the ECO register joined has 8 loads, the
  kit's limit, so a later ECO must tap another.
- Global routing leaves 6 tracks of overflow on 6 gcell edges (4 on 4 in
  release 1.2); detailed routing resolves them with no violation.
- The eleven BIST clock gates hang on a tap that runs at idle (0.34 mW in
  release 1.2), and the root-level gates' clock inputs spread over 0.74 ns
  (release 1.2, not measured again).
- Power and IR figures rest on the kit's typical-only SRAM model and are
  estimates.

## Building

The project builds from its own checkout with the installed tools. It needs
the `signoff` command, which is the project's sign-off, and the tools named
in `tools/README.rst` (synthesis, place and route, simulation and equivalence,
with their versions and the step each one runs), OpenROAD, KLayout,
Verilator, Python 3, `patch` and, for `make model`, the Debian package rumur.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off of the bench, mutants and coverage of both levels side by side, the flow through detailed placement with its checks and the equivalence proof, sign-off's early runs on the placed base and on the ECO's resynthesized netlist, and the model, own-check and report-check tests |
| `make signoff` | rebuilds the base to GDS, checks it against `eco/base_1_3.digest`, builds ECO 1 on it and checks its DEF and GDS against the digest again, runs the whole sign-off of `octans` and `octans_eco1` side by side at 7 threads each with `--record` (commit `runs/signoff.csv` after it), then the own checks of both layouts |
| `make handoff` | power and IR reports of three workloads, scan, capture and BIST on the final netlist with delays, the hand-off views and their read-back, all of the ECO's layout, which ships |
| `make release` | on the record run's build: stops if any stage of either level would be built again (`release-built`), then the two sign-offs with `--release` into `build/signoff-release` and `build/eco1/signoff-release`, side by side, with the own checks of both layouts and `make handoff` running beside them on the record run's sign-off output |
| `make eco1-gds` | the ECO alone on a built base: start check, layout script, GDS and digest check, into `build/eco1/` |
| `make sim` | every testbench run in Verilator |
| `make model` | the pipeline model check (outside CI) |
| `make own-checks` | scan shift, unknown outputs, BIST, power, idle clocks, the gates' closing (RTL), clock gating and chip selects on the layout |
| `make check-eco-register`, `make eco1-scan-bad`, `make eco1-connections`, `make eco1-stitch-picture` | the ECO register at scan out, the ECO's chain check on the ECO without its stitch, the unstitched ECO against release 1.4, and a picture of the stitch |
| `make tool-versions` | the installed tools against the versions frozen for the base, before synthesis |
| `make check-spares`, `make spare-map` | the spare groups, their ties and reach, and their map |
| `make base-digest`, `make base-digest-check` | the digest of a built layout, and its comparison with the committed one |
| `make final-netlist-sims` | scan, capture and BIST on the routed netlist, without delays and with SDF |
| `make clock-report`, `make scan-enable-report`, `make test-mode-paths` | clock insertion and skew, the `scan_en` tree, and the worst shift and capture paths by domain pair, with sign-off's parasitics |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of each mode into `build/views/` |

The targets of the base work on `build/`, and those of the ECO on
`build/eco1/`: a target of the list above runs on the ECO's layout when you
give it `BUILD=build/eco1`, as `make signoff` and `make handoff` do.

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes. The layout runs with 4 threads unless
`THREADS` says otherwise, and the records were made with 4. The thread count
is part of every stage's key, so the first stage built in an empty
`build/flow` records it in `build/flow/layout_threads.txt`, and a target that
would build a stage with another count stops with a message instead of
building the layout again (`make layout-threads-bad` shows it fail). The
pictures and reports of the layout read the built layout with any `THREADS`
and build no stage: build it first with `make gds`.

CI runs in about 33 minutes alone (33.2 in the trial of 30752db; 19.6 in
release 1.4, before the two bench bad cases of release 1.5, each of which
compiles the whole bench for about 11 minutes and which run side by side;
43 beside a record run, `runs/ci_trials.rst`). The layout
after detailed placement, the GDS, the ECO's layout and the whole sign-off of
both levels run only in `make signoff`, which took 115 minutes in the record
run of release 1.5 (clean checkout of 059ed18, 4 layout threads, 15 cores):
34 to build both layouts and their GDS, 68 for the two sign-offs side by side
and 12 for the own checks. `make release` took 66 minutes on that build: 6
to show that no stage would be rebuilt and both GDS still match the digest,
then 60 for the two sign-offs with `--release`, with the own checks and the
hand-off running beside them for the first 37.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocks, grid, scan, BIST, spare cells and the metal-only ECO
- `doc/interface.rst`: ports, SPI frames, registers, load packets, resets and the scan protocol
- `doc/integration.rst`: pads, supplies, clocks, power-up, test procedures and views, for the package and board
- `doc/design_review.rst`: the review findings and what covers them
- `doc/constraints.rst`, `doc/testbench.rst`, `doc/verification.rst`, `doc/checks.rst`
- `eco/`: the ECO make include, the base digest and ECO 1's patches and layout script
- `runs/`: the table of runs and a record of each run that decided something
