# Octans

Octans is a standalone annealing chip for knapsack and scheduling problems in
IHP SG13G2. It holds a problem of up to 512 binary variables and 2,048
inequality constraints with integer penalties, evaluates one trial flip in
every cycle of its 115 MHz core clock, and commits every accepted flip without
a stall. A controller loads the problem through an 8-bit double data rate load
port, runs and reads it over SPI, and is told by the `done` and `irq` pins
when a run ends or a load packet is rejected. The chip is one flat level,
`octans`, with 50 pads, eleven SRAMs, about 31,000 standard cells and 171
(release 2.0) or 178 (releases 2.2 and 2.3) groups of spare cells, on a square die of 2,680 um.

![Layout of releases 2.2 and 2.3 (revision B with the soft reset's drain), drawn by make layout-picture from the build of release 2.2's record run: SRAMs in red, cell density in the channels and the spine, the west and north strips in grey, the density caps hatched, the keep-out in the south-east corner](runs/layout_2_2.png)

**Release 2.3 (release 2.2 without the supply vias in the vdd pads): signed off; release sign-off and hand-off passed; shipped.**
Release 2.2's GDS breaks the kit's TopVia2 rules TV2.a (cut width) and TV2.b
(cut space) at all six vdd pads, where the grid step had drawn a TopVia2
array over the pad's own rail cuts; sign-off's DRC takes the kit's pads as
black boxes and did not show it. Release 2.3 takes those six arrays out and
is otherwise release 2.2's layout: its final DEF differs in those six via
lines alone, and its cells and front-end layers match `eco/base_2_2.digest`.
A new own check, `make check-drc-windows`, runs the kit's main deck and
extra rules on windows round the pads (Octans own checks, Pad windows of the
kit's DRC). Its record run (`make signoff` on a clean checkout of
a5bfbf9, `runs/release_2_3.rst`) gave `SIGNOFF PASS octans: 29 passed` with
release 2.2's figures, and every own check passed but the new one, which at
that commit counted Metal1 pin shapes off the grid inside the kit's SRAMs
(noted from ecce0f0 on). `make release` then ran as one command on the
same build at ecce0f0: `SIGNOFF PASS octans: 30 passed` (record 22 of 22),
the pad windows passed with no marker, every other own check and hand-off
step passed, and it ended with `release: PASS`
(`runs/signoff_2_3_release.txt`). Release 2.3 replaces release 2.2.
Pictures of one vdd pad's TopVia2 cuts in both layouts are in
`runs/pad_vias_2_2.png` and `runs/pad_vias_2_3.png`; the layout pictures
below, drawn from release 2.2's build, are equal byte for byte to those of
release 2.3's.

**Release 2.2 (revision B with the soft reset's drain): signed off by sign-off; its GDS breaks TV2.a and TV2.b at the six vdd pads; replaced by release 2.3.**
Release 2.2 mends a soft reset that dropped complete load packets waiting in
the FIFO behind a run or BIST. It has the RTL of release 2.1 on a new layout
whose always-on clock branch, the one that runs at idle, carries no delay
chains and whose test clock muxes have short spurs. Its record run (`make
signoff` on a clean checkout of 064688f, `runs/release_2_2.rst`) gave
`SIGNOFF PASS octans: 29 passed`, and every own check passed, idle power at
3.09% of full load against revision B's 3.5%. The first `make release` on
that build failed on the hand-off's scan capture with the slow corner's
delays, at registers that take SRAM read data which the scan load leaves
undefined in the silicon and the SRAM model resolves by the order of events;
the own capture check now leaves such bits out (Octans own checks, Scan
capture). `make release` then ran again as one command on the same build,
with the checkout at 63f478a: its sign-off gave `SIGNOFF PASS octans: 30
passed` (record 22 of 22), every own check and hand-off step passed, and it
ended with `release: PASS` (`runs/signoff_2_2_release_2.txt`), and release
2.2 replaced release 2.0, which has the soft reset fault. The kit's decks on
windows round the pads later found its six vdd pads breaking TV2.a and TV2.b
(`runs/release_2_3.rst`), so release 2.2 is not to be made; release 2.3 is
its layout without those vias.

**Release 2.1 (revision B with the soft reset's drain): sign-off passed, one own check failed; not released.**
Its record run (`make signoff` on a clean checkout of 6cd0b1c,
`runs/release_2_1.rst`) gave `SIGNOFF PASS octans: 29 passed`, but idle
power was 3.51% of full load against 3.5%, because that layout's always-on
clock tree came out larger, and its release run ended with `release: FAIL`
on the same target and on a start-up race of the own-check bench, fixed
after it (d874594). Release 2.2 lays the same RTL out again.

**Release 2.0 (revision B): signed off; release sign-off and hand-off passed, the hand-off's netlist runs after a bench fix; shipped until release 2.2.**
It and every earlier release were built with the same second pass of the
grid step that drew the arrays in release 2.2; their GDS files were not
built again to run the pad windows on them.
A clean checkout's build of revision B passed `make signoff`: `SIGNOFF PASS
octans: 29 passed`, with every own check passing (the third record run,
`runs/release_2_0.rst`), and its figures are in `runs/signoff.csv` (commit
0ae5c35). On the same build, with no stage rebuilt (`make release-built`),
sign-off with `--release` gave `SIGNOFF PASS octans: 30 passed`, the record
check 22 of 22. The hand-off's power and IR reports, power by branch and
views passed, but its scan shift with delays at slow failed on three setup
violations at 3.6 ns, a start-up race of the own-check bench, fixed in
bed531a; `make final-netlist-sims` then passed on the same build (scan and
BIST with SDF at three corners, capture at slow and fast, 0 violations). The first
two record runs failed on the port skew in shift and on one slew, and their
fixes are in `runs/revision_b_layout.rst` and `runs/release_2_0.rst`. The
table below gives release 2.0 beside releases 2.1 and 2.2. Release 2.0's
commit 778b3d8 still builds its base, equal to `eco/base_2_0.digest`.

Releases 1.0 (commit 30b41a4, `runs/release_1_0.rst`), 1.1 (commit 75e00e1,
`runs/release_1_1.rst`), 1.2 (commit 33abf4e, `runs/release_1_2.rst`), 1.3
(commit f44d78c, `runs/release_1_3.rst`), 1.4 (commit a28e707,
`runs/release_1_4.rst`) and 1.5 (commit 059ed18, `runs/release_1_5.rst`) stay
buildable from their own commits. Releases 1.4 and 1.5 ship ECO 1 in metal on
the base of release 1.3; to build either, check out its commit into a clean
folder and run `make signoff`, which rebuilds the base, checks it against
`eco/base_1_3.digest`, builds the ECO level `octans_eco1` and signs off both
levels, then `make release` on that build. From release 2.0 on, `eco/eco1/`
and `signoff/octans_eco1.toml` are kept as the record of those releases and
are not built.

### Release 2.3: the vdd pads' supply vias

The grid step joins the ring's pieces round the keep-out notch in a second
pass, which joins every overlap of TopMetal1 and TopMetal2 on the supply
nets. That pass also joined the two layers of each vdd pad's own rail, 65 by
15 um inside the pad, with a 7 by 33 TopVia2 array. The pad joins those
shapes with TopVia2 cuts of its own, and in the streamed GDS 1,176 of the
1,386 added cuts touched a pad cut, so the merged cuts broke TV2.a and their
neighbours TV2.b. The grid step now notes the supply vias before that pass
and takes the pass's new vias out of the pad cells (`flow/grid.tcl`); the
stubs and the ring's pad connections are as before. Since the pad's cuts
carry the rail's current between the two layers, nothing else changes: the
final DEF differs from release 2.2's in the six via lines alone, and the
sign-off figures of the record run are release 2.2's.

Sign-off's DRC takes the kit's pads and SRAMs as black boxes (`signoff help
decks`), so no sign-off rule judges a shape of the layout that meets a
pad's own shapes. `make check-drc-windows` stands in for the pads: it cuts
24 windows that tile the band from the die edge to 60 um past the pads out
of the GDS, runs the kit's main deck and extra rules on each, and fails on
any marker. On release 2.2's GDS it failed on TV2.a and TV2.b at the six vdd
pads; on release 2.3's it passed. `make check-drc-macros` runs the same
decks round each SRAM, outside `make signoff`.

### Release 2.2: the soft reset's drain on a new layout

The RTL, constraints and testbench are release 2.1's. The layout flow
changes in three places, each judged first on release 2.1's synthesis
netlist (`runs/release_2_2.rst`):

- Global placement puts the SPI test clock mux at the end of the SPI strip
  nearest the hub and holds it there, so its spur from the always-on gate,
  which toggles at idle, runs 1,104 um instead of the 1,781 um of release
  2.1's layout.
- After the tree is built, the flow takes the tree builder's single-load
  delay chains out of the always-on branch, as it did ahead of the SRAM-only
  gates (13 buffers), and hold repair pads what that leaves short.
- Each spur to a test clock mux has two strong buffers (a pitch of 700 um),
  so the load domain in shift comes 0.19 ns earlier against the core. The
  first record run, with four buffers on the load spur, failed sign-off's
  port skew in shift at 1.253 ns against 1.2 (`runs/signoff_2_2_record_1.txt`).

The idle always-on branch drew 0.423 mW of clock cell power in the trial
against 0.532 mW in release 2.1's record run, and idle standard-cell power
was 3.09% of full load in release 2.2's record run against 3.51% in
release 2.1's. `eco/base_2_2.digest` is the
base digest of this layout; `eco/base_2_1.digest` stays as the record of
release 2.1's record run.

![Routed layout of release 2.2, drawn by make routed-picture from the build of its record run](runs/routed_layout_2_2.png)

### Release 2.1: the soft reset's drain

A soft reset now loads every word that the load port took before it resets
the core and load domains. The sequencer ends a run through its normal drain
without DONE, stops BIST after the access in progress without its finished
flag, and waits until the loader has emptied the FIFO. Only a packet whose
last word was not taken is dropped (Octans interface specification, Resets
and Requests that meet). Release 2.1's layout was built again from synthesis with release 2.0's
flow and settings, and `eco/base_2_1.digest` is its base digest; it missed
the idle target, and release 2.2 carries the same RTL on a new layout.

- The soft_reset run of the testbench ends with four packets held in the
  FIFO across a soft reset, behind BIST, a run, a cut packet and the drain at
  the end of a schedule. It fails four checks on the RTL before the fix and
  passes on releases 2.1 and 2.2.
- The drain lengthens the soft reset, which hides sign-off's load hold
  mutant from the bench. `make check-reset-order` checks the order and
  window of the two domains' release instead, and `make bench-hold-short-bad`
  replaces `make bench-load-hold-bad` in CI (testbench guide, Sign-off
  mutants).
- The interface specification also defines STATUS bits 3, 5 and 6, the
  pointer wraps from bank 7 to bank 0, the refusals of CONSTRAINT_DATA and
  BIST_START during BIST and the commands written with SOFT_RESET, and the
  design specification states the hold margin of 0.05 ns that the flow uses.

![Routed layout of release 2.1, drawn by make routed-picture from the build of its record run](runs/routed_layout_2_1.png)

### Release 2.0: revision B, the second base

Revision B is a new full-layer base. ECO 1 goes into the RTL, three changes
that only a new base allows are made, and the base gets fresh spare cells and
a digest of its own for later metal ECOs. Each change has its reason and test
in `doc/design_review.rst` (Revision B changes), and the plan of revision B
had a plan review of its own (R10 and R11). The outline, pads, grid, macro
places and keep-out are those of release 1.3, and the flow was run again from
synthesis. The testbench is release 1.5's with ECO 1's bench patch applied,
and it is locked again, with the three workloads and the specification's
limits, so the figures of 2.0 compare with those of 1.5.

- ECO 1 is in the RTL: IRQ_ENABLE bit 2 enables the packet-error interrupt
  (`doc/interface.rst`).
- The eleven BIST clock gates stand at the clock hub beside the other
  root-level gates, so their long branches to the SRAMs stop at idle and
  each SRAM's BIST clock is one gate below the trunk, as the BIST comparator
  registers are (R10). `make clock-report` lists each SRAM's BIST clock
  arrival beside its functional clock and the comparator's.
- A root gate on the load clock stops the word assembly and the FIFO write
  side with its sixteen entry gates at idle. Its enable comes from the
  free-running capture registers and lingers four edges after the last word,
  the stop sequence and a soft reset; `load_ready`, the status pins and the
  synchronizers keep running, and the pins behave as before (the locked bench
  passes). `make check-gates` checks that the gate opens in time for every
  word and closes after it.
- The always-on, host, run and BIST controller gates take their test enable
  from `scan_en` instead of `test_mode` (G7), so capture passes each gate's
  pulse only when its enable is high. `make check-root-gates` captures the
  layout netlist with each of those gates' enable stuck at 0 and finds other
  bits at scan out; on release 1.5's netlist the same test finds none.
- The flow repairs setup to a margin of 0.30 ns and `signoff/octans.toml`
  holds +0.20 ns at slow in func and bist as goals (R11). The spare groups
  keep off the wires of the worst register paths at placement, cover the
  pads' core pins, and the `scan_en` tree's last drivers take at most seven
  loads, so an ECO register can join a chain. The test clock muxes get a
  spur of their own from the always-on gate, and the tree builder's delay
  chains before the SRAM-only gates are taken out (`runs/revision_b_layout.rst`
  gives the trials).
- One level signs off: `make signoff`, `make release` and CI build and judge
  `octans` alone, and `eco/base_2_0.digest` is the frozen base for later ECOs.

## Earlier releases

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

Release 2.3's column is its record run (`make signoff` on the clean checkout
at a5bfbf9, `runs/release_2_3.rst`) and its release run (ecce0f0), which
passed; release 2.3 is the shipped layout. Release 2.2's column is its
record run (clean checkout at 064688f, `runs/release_2_2.rst`) and the
hand-off of its second release run (63f478a), with the pad windows run on
its GDS rebuilt at beaab29. Release 2.1's figures are in
`runs/release_2_1.rst`; it missed revision B's idle target and did not
ship. Release 2.0's column is its third record run (clean
checkout at 8981a4a, `runs/release_2_0.rst`) and its hand-off; release 1.5's
figures, on the base of release 1.3, are in `runs/release_1_5.rst`.

| Target | Limit | Release 2.3 (shipped) | Release 2.2 (replaced by 2.3) | Release 2.0 (revision B, shipped until 2.2) |
| --- | --- | --- | --- | --- |
| Die outline | square, 2,670 to 2,690 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | 2,680 x 2,680 um, core 1,962.7 x 1,961.8 um | the same |
| Core utilization, core less the keep-out, spares included | 52% within half a point | 52.24% | 52.24% | 52.36% |
| Core clock, setup at slow_1p08V_125C in func and bist | 8.695 ns; revision B: at least +0.20 ns | met, +0.515 ns (bank 2's read data into the loader's readout register) | met, +0.515 ns (bank 2's read data into the loader's readout register) | met, +0.439 ns (bank 4's read data into the BIST comparator) |
| Setup in shift and capture (40 ns test clock, slow) | met | +0.643 ns (`spi_miso`) | +0.643 ns (`spi_miso`) | +0.649 ns |
| Hold at slow, typical and fast, every mode | met | +0.099 ns (fast) | +0.099 ns (fast) | +0.096 ns (fast) |
| Throughput | 1 candidate per cycle | 1.0 | 1.0 | 1.0 |
| Flops behind clock gates | at least 90% | 93.2% (5,741 of 6,160; the 178 spare flops count as ungated) | 93.2% (5,741 of 6,160; the 178 spare flops count as ungated) | 93.3% (5,741 of 6,151; the 171 spare flops count as ungated) |
| Idle standard-cell power | at most 6% of full load; revision B: at most 3.5% | 3.09% (1.736 mW) | 3.09% (1.736 mW) | 3.1% (1.752 mW) |
| Gated registers clocked at idle | none | none | none | none, the load gate's 299 included |
| Half-load core power, SRAMs included | at most 65% of full load; revision B: at most 58.6% | 58.2% (estimate) | 58.2% (estimate) | 58.0% (estimate) |
| SRAM chip selects | none at idle, none on unused banks at half load | none | none | none |
| Static IR drop at full load (sign-off) | 1.6% per rail | 1.09% VDD, 0.99% VSS (estimate) | 1.09% VDD, 0.99% VSS (estimate) | 1.08% (estimate) |
| Static IR drop at 1.25 times full load | 2% per rail | 1.50% VDD, 1.22% VSS (estimate) | 1.50% VDD, 1.22% VSS (estimate) | 1.46% VDD, 1.22% VSS (estimate) |
| Standard cells | about 31,000 | 31,606 after synthesis | 31,606 after synthesis | 31,566 after synthesis (release 1.3: 31,599), 29,945 logic cells, 43,804 placed |
| DRC and LVS | clean | sign-off: 0 markers, LVS passed; the kit's decks on 24 windows round the pads: no marker | sign-off: 0 markers, LVS passed; the windows round the pads: TV2.a and TV2.b at the six vdd pads | sign-off: 0 markers, LVS passed; the windows round the pads not run |
| Keep-out, 250 um square | empty on every layer, fill included | empty | empty | empty |
| Scan | four balanced chains, spares outside | 1,496, 1,496, 1,495 and 1,495 flops, the 178 spare flops outside | 1,496, 1,496, 1,495 and 1,495 flops, the 178 spare flops outside | 1,495 flops on each chain, the IRQ_ENABLE bit 2 register among them, the 171 spare flops outside; every leaf driver of the `scan_en` tree has at most 7 loads |
| Scan capture | captured bits equal with and without delays | 5,752 bits equal at slow and fast, none unknown, 230 left out as SRAM read data that the load leaves undefined (release run at ecce0f0) | 5,752 bits equal at slow and fast, none unknown, 230 left out as SRAM read data that the load leaves undefined (63f478a; the first release run, before that check, found 16 bits of lane 4 different at slow) | 5,980 bits equal at slow and fast, none unknown (after the bench fix of bed531a) |
| Root gates' enables at scan out (G7) | a stuck enable changes the captured bits | each of the five root gates found | each of the five root gates found | each of the five root gates found (`check-root-gates`) |
| BIST | March test of all SRAMs, read over SPI | passes, with SDF at three corners | passes, with SDF at three corners | passes, with SDF at three corners (after bed531a) |
| Spare cells | each kind within 110 um of every cell | 178 groups, 103.6 um at most | 178 groups, 103.6 um at most | 171 groups, 101.9 um at most (a free NAND) |
| Base digest | a later metal ECO starts from the frozen base | `eco/base_2_2.digest`, equal to the rebuilt base in the record run (the change is in TopVia2 alone) | `eco/base_2_2.digest`, equal to the rebuilt base in the record run | `eco/base_2_0.digest`, equal to the rebuilt base in the record run |

Figures that rest on the SRAM power model, which the kit gives at the typical
corner only, are estimates. The idle power by clock branch, from each
layout's own power run, is in `runs/release_2_0.rst`, `runs/release_2_1.rst`
and `runs/release_2_2.rst`.

## Closed in release 2.0

- ECO 1 in the RTL; the BIST clock gates at the hub (R10); the load domain's
  root gate; `scan_en` as the root gates' test enable (G7, closed, tested by
  `check-root-gates`); setup margin of +0.20 ns as a sign-off goal (R11, met
  at +0.439 ns); fresh spares off the worst paths with room on the `scan_en`
  leaves; the new base digest; C26 and C27 of the release 1.5 review.
- Every target of revision B is met in the third record run (8981a4a) and
  its hand-off (`runs/release_2_0.rst`).

## Closed in release 2.1

- A soft reset loads every complete packet that waits in the FIFO behind a
  run, its drain or BIST, and the soft_reset run tests it.
- The interface specification's undefined status bits, wraps and refusals,
  and the hold margin stated once.

## Closed in release 2.2

- Revision B's idle power target on the RTL of release 2.1, met in release
  2.2's record run (3.09% of full load) with the SPI test clock mux at a
  fixed place, no delay chains in the always-on branch and two buffers on
  each test clock spur.
- The scan capture compare no longer judges SRAM read data that the scan
  load leaves undefined: a read of an address that the other port writes at
  the same edge, and any access at an edge where a port's BIST select
  changes. A monitor bound into every SRAM model follows the load, and the
  compare leaves out the bits that such data reaches, with a unit bench,
  a small compare case and bad cases in CI. Release 2.2's second release
  run passed with it, and release 2.2 shipped until release 2.3.

## Closed in release 2.3

- The six TopVia2 arrays that the grid step drew over the vdd pads' own
  rail cuts, which broke TV2.a and TV2.b in release 2.2's GDS, are taken out
  by the grid step, and the rebuilt layout is otherwise release 2.2's.
- `make check-drc-windows` runs the kit's main deck and extra rules on
  windows round the pads, which sign-off's DRC takes as black boxes, and runs
  in `make signoff` and `make release`; `make check-drc-windows-bad` (in CI)
  shows it fail on such an array.

## Open

- Sign-off's DRC judges no shape inside the kit's pads and SRAMs (black
  boxes). `make check-drc-windows` stands in for the pads in `make signoff`
  and `make release`. Round the SRAMs, `make check-drc-macros` runs the same
  decks but is not part of them (53 minutes at 2 x 3 threads); run by hand on
  release 2.3's record build after its release run, it passed with no marker
  in 11 windows, noting 3,072 `metal1_pin_Offgrid` markers of the kit's three
  single-port SRAMs. The
  pad windows note, and do not count, the kit's bond pad rules (Pad.fR,
  Pad.kR, Pad.d1R near a bond pad), Seal.n, and Metal1 pin shapes off the grid
  inside the kit's SRAMs; markers wholly in a window's 5 um cut border are
  left to the next window.

- The scan capture compare leaves out the captured bits that SRAM read data
  left undefined by the load reaches: 230 of 5,982 in the release runs of
  releases 2.2 and 2.3, and 520 with pattern seed 2. Random scan data makes about 1,500 read
  and write collisions and 2,500 BIST select changes in each load, because
  nothing holds the SRAMs' enables and BIST selects in shift; those bits are
  not judged by any capture run. The mask is structural, from each undefined
  port's data outputs to the first flops, so it may leave out bits that do
  not depend on the undefined data.
- Sign-off's mutant check counts two survivors on the RTL of releases 2.1
  and 2.2 (28 of
  30 caught, 2 equivalent, 20 of 20 in control logic), because it runs the
  bench alone. Mutant 13, the load hold cleared two core edges early, moves
  the load release one `load_clk` cycle earlier and is no longer visible at
  the ports within the specification's tolerances; `make check-reset-order`
  is its test, and it sees the mutant only at load clock phases outside
  about 2.6 ns of each 20 ns cycle. `make bench-load-hold-bad`, which showed
  the soft_reset run catching it up to release 2.0, now ends with `the check
  passed a bad input` and is kept as a listed miss outside CI. Mutant 15,
  the run gate's linger, has `make check-gates` as its test, which fails on
  exactly that mutant. No mutant of sign-off's draw falls in the load gate's enable,
  the gated FIFO write side, the `scan_en` test enables or the BIST gates at
  the hub; `check-gates`, `check-gates-load-bad`, `check-root-gates` and the
  clock report are their tests.
- `make load-hold-proof` ended NOT-EQUIVALENT on the load hold mutant up to
  release 2.0, and again on the RTL of releases 2.1 and 2.2 (run at
  63f478a, 664 s, a difference at `load_ready`); it is kept as the record of
  that finding and is not run by CI or `make signoff`.
- The held-packet tests do not cover membership records across a soft
  reset, BIST_RESULT and the BIST-finished interrupt after a stopped BIST, or
  the constraint words left by a run that the soft reset ended. The 1 us
  length of a soft reset is tested at idle in the sweep and with the held
  packets; with a full FIFO behind BIST it is about 0.53 us by estimate from
  the drain rate (one word a core cycle), not by a run. The drain case's
  placement of SOFT_RESET two cycles after the last candidate leaves a margin
  of about two core cycles. The bench's chip reset can race the load driver
  when it ends within 0.5 ns of a `load_clk` edge; the held-packet tests wait
  for `load_ready` to avoid it, the older runs do not.
- `check-root-gates` finds the host, run and BIST controller gates' stuck
  enables at three of its eight pattern seeds each; a stuck enable at 1 and
  the eleven BIST clock gates, which clock SRAM pins alone, are not tested
  by capture.
- The BIST runs with delays take the SRAMs' BIST read delay from the
  functional clock's arc, since the kit's Liberty has none from the BIST
  clock, and run without derates or clock uncertainty; they cover the compare
  path at the corner delays only.
- No own check counts the eleven BIST clock gates' edges at idle; their
  share of idle power is reported by `make power-branches`.
- The unused spare flops are on no scan chain.
- The load gate stays open while the load domain is held in reset (about 17
  edges of each soft reset), by design of its linger count.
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
| `make ci` | the test command: sign-off of the bench, mutants and coverage, the flow through detailed placement with its checks and the equivalence proof, sign-off's early run on the placed design, and the model, own-check and report-check tests |
| `make signoff` | builds the layout to GDS, runs the whole sign-off of `octans` at 14 threads with `--record` (commit `runs/signoff.csv` after it), then the own checks of the layout, among them the comparison with `eco/base_2_2.digest` |
| `make handoff` | power and IR reports of three workloads, power by clock branch, scan, capture and BIST on the final netlist with delays, the hand-off views and their read-back |
| `make release` | on the record run's build: stops if any stage would be built again (`release-built`), then the sign-off with `--release` into `build/signoff-release` at 8 threads, with the own checks and `make handoff` running beside it on the record run's sign-off output |
| `make sim` | every testbench run in Verilator |
| `make model` | the pipeline model check (outside CI) |
| `make own-checks` | scan shift, unknown outputs, BIST, power, idle clocks, the gates' closing (RTL, the load gate included), the order of the core and load resets in soft resets (RTL), clock gating and chip selects on the layout |
| `make check-power-revision-b`, `make check-root-gates` | idle and half-load power against revision B's targets, and capture with each root gate's enable stuck at 0 (G7) |
| `make tool-versions` | the installed tools against the versions frozen for the base, before synthesis |
| `make check-spares`, `make spare-map` | the spare groups, their ties and reach, and their map |
| `make check-drc-windows`, `make check-drc-macros` | the kit's DRC decks on windows round the pads (in `make signoff`), and round each SRAM |
| `make base-digest`, `make base-digest-check` | the digest of a built layout, and its comparison with the committed one |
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
pictures and reports of the layout read the built layout with any `THREADS`
and build no stage: build it first with `make gds`.

CI took 44.0 minutes in the trial of 38a26a8 and 56.4 in that of 63f478a,
each beside a release run (`runs/ci_trials.rst`). The layout after detailed placement, the GDS and the
whole sign-off run only in `make signoff`. In the release 2.2 record run
(4 layout threads, 15 cores) synthesis and the layout took 15 minutes of
stage time from an empty build to the sealed and filled GDS, of which 12.6
were the fill, and `make signoff` took 55 minutes on that build: 50 for
sign-off at 14 threads and 5 for the own checks. In the release 2.1 record
run the sign-off took 53 minutes and the own checks 13. `make release` on
release 2.2's record build took 67 minutes in its first run and 78.5 in its
second, the sign-off with `--release` at 8 threads, with the own checks and
the hand-off (37 and 49 minutes) and a CI trial beside it. In release
2.3's record run synthesis and the layout took 21 minutes of stage time (17
of them the fill), the sign-off 66 minutes beside a CI trial, and the own
checks 31; the pad windows took 18 minutes on their own and beside the release run (24 windows, three at a time
with four threads each). `make release` on that build took 77 minutes, the
own checks and hand-off 64.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocks, grid, scan, BIST, spare cells and the metal-only ECO
- `doc/interface.rst`: ports, SPI frames, registers, load packets, resets and the scan protocol
- `doc/integration.rst`: pads, supplies, clocks, power-up, test procedures and views, for the package and board
- `doc/design_review.rst`: the review findings and what covers them
- `doc/constraints.rst`, `doc/testbench.rst`, `doc/verification.rst`, `doc/checks.rst`
- `eco/`: the ECO make include, the base digest and ECO 1's patches and layout script
- `runs/`: the table of runs and a record of each run that decided something
