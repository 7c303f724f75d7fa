Release 2.2: the soft reset's drain on a layout that meets the idle target
==========================================================================

Release 2.2 has the RTL, constraints and testbench of release 2.1: a soft
reset loads the words that wait in the load FIFO before it resets the core
and load domains (``runs/release_2_1.rst``). Release 2.1's layout missed
revision B's idle power target by 0.01 point, because its always-on clock
branch, the one branch that runs while the chip idles, came out larger than
release 2.0's. Release 2.2 changes the layout flow in three places and
builds the layout again from synthesis. Its sign-off passed, in the record
run and with ``--release``. Its first release run failed on one capture run
with delays, which the own capture check judged on SRAM read data that the
silicon leaves undefined; with the check mended, the second release run
passed on the same build, and release 2.2 is released.

The layout change
-----------------

``make power-branches`` on release 2.1's record build put most of the idle
miss in the always-on branch's clock buffers (0.532 mW against 0.401 mW in
release 2.0). Two causes were read from the layout:

* Global placement had put the SPI test clock mux at the west end of the SPI
  strip, so the spur of strong buffers that joins it to the always-on gate at
  the hub ran 1,781 um with four buffers, against 1,114 um with three in
  release 2.0. In functional mode the mux passes ``spi_sclk``, but the spur
  still toggles with ``core_clk``.
* The tree builder padded the always-on branch to the latency of the gated
  branches: 54 buffers in eight levels for 88 sinks, against 42 in seven for
  86.

The flow now places the SPI test clock mux on the row 12 um below the SPI
strip, 30 um inside its east end, the end nearest the hub, before global
placement, and holds it there, as it holds the root-level gates (e21db0c).
After the tree is built it takes the single-load chains of small buffers out
of the always-on branch, as it already did ahead of the SRAM-only gates, the
always-on gate and the load domain's leaf buffers; hold repair then pads
whatever the earlier clock leaves short. The load clock mux stays where
placement puts it, which was the same place in releases 2.0 and 2.1.

A trial of this flow (e21db0c) on release 2.1's synthesis netlist, built to
the routed ECO stage and judged there with ``make check-power-revision-b``
on the unfilled layout, gave a spur of three buffers over 1,104 um, 13 chain
buffers taken out of the always-on branch, 0.423 mW for that branch's clock
cells at idle and 1.791 mW of idle standard-cell power: 3.19% of full load.
Half-load core power was 58.25% (target 58.6%), routed setup slack at slow
+0.464 ns and hold +0.103 ns at fast, against +0.384 and +0.098 ns for the
same stage of release 2.1. Its filled layout gave the first
``eco/base_2_2.digest`` (13a28e8).

The first record run
--------------------

A clean checkout of 13a28e8 beside the lock, with an empty build folder
linked under the machine's cache, built the layout from synthesis and ran
``make signoff`` (``runs/signoff_2_2_record_1.txt``). The layout matched the
trial's exactly (the same mux place, spur and chain count, the same stage
slacks, and ``base-digest-check`` passed). Sign-off failed one item::

  FAIL  clocks       25 of 26 items passed, 1975 s
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.253 ns (at most 1.2), u_core.u_load_capture.fall_byte[5]$_DFF_PN0_/CLK at 4.214, mean 2.961; 10 of 5982 port registers over
  SIGNOFF FAIL octans (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, ``check-power-revision-b`` with idle standard-cell
power of 1.791 mW, 3.2% of full load, and utilization was 52.32%.

``make clock-report`` on that build, beside release 2.1's record build, shows
the cause. In shift at slow the core's registers came 0.18 ns earlier than in
release 2.1 (mean 2.898 ns against 3.081 ns): the tree builder put fewer
delay buffers between the hub's taps and the root-level gates (the inputs
of six lane gates and of the eleven BIST clock gates came 0.15 to 0.30 ns
earlier, those of lanes 3 and 7 up to 0.07 ns later), while the always-on
gate's input stayed at 1.44 ns. The load domain, clocked in shift from the always-on gate
over the spur and through the load clock mux, kept its latency, and its ten
registers on the inverted clock were the latest of the chains (4.213 ns
against 4.183 ns). A trace of that clock path on the routed layout with
sign-off's parasitics:

=========================================  ==========
Pin, shift mode, slow corner               Rise (ns)
=========================================  ==========
always-on gate, clock input                1.438
always-on gate, gated clock                1.824
load clock mux, test input                 2.469
load clock mux, output                     2.657
``fall_byte[5]`` clock, falling edge       24.455
=========================================  ==========

The spur took 0.645 ns over four buffers and 1,358 um, the first stage
0.254 ns of it behind the weak gate. With a spur pitch of 700 um in place of
450 um each spur has two strong buffers (94cd5d5). On the same netlist, a
clock report at slow with placement estimates put the core where it was
(mean 2.960 ns, the same minimum and maximum) and the inverted load
registers 0.19 ns earlier (offset from the core's mean +1.153 ns against
+1.342 ns); the routed ECO stage gave setup +0.490 ns at slow and hold
+0.100 ns at fast. ``eco/base_2_2.digest`` was written again from that
layout (064688f).

The record run
--------------

A clean checkout of 064688f beside the lock, with an empty build folder
linked under the machine's cache, built the layout from synthesis with 4
threads: the spurs have two buffers each, 13 chain buffers left the
always-on branch, and the layout matched the spur trial's
(``base-digest-check`` passed). Synthesis and the layout stages took 2.3
minutes of stage time and the fill 12.6. ``make signoff`` then took 50
minutes of sign-off at 14 threads and 5 of own checks (``runs/signoff_2_2_record.txt``)::

  PASS  clocks       26 of 26 items passed, 1902 s
  PASS  mutants      2 of 2 items passed, 2100 s
        note: survivor 13 (all): rtl/octans_reset_control.sv:123: the value after 'if (core_rst_n) begin' stuck at 0, in the logic of u_core.u_reset_control.load_hold
        note: survivor 15 (all): rtl/octans_clock_control.sv:57: u_core.u_clock_control.run_count[0] inverted in ...
  PASS  drc          3 of 3 items passed, 2969 s
  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` has its figures (38a26a8). Every own check passed:

=========================================  =================================================
Check                                      Result
=========================================  =================================================
``check-power-revision-b``                 idle 3.09% of full load, 1.736 mW (target 3.5%);
                                           half load 58.2% (target 58.6%)
``check-power``                            idle 3.1% (target 6%), half load 58.2% (65%)
``check-utilization-routed``               52.24% of the core less the keep-out
``check-spares``                           178 groups, every kind within 103.6 um of every cell
``base-digest-check``                      the cells and 18 front-end layers match ``eco/base_2_2.digest``
``check-idle-clocks``                      no gated register clocked at idle
``check-gating``                           5,741 of 6,160 flops behind a clock gate (93.2%)
``check-scan``                             four chains of 1,496, 1,496, 1,495 and 1,495 flops
``check-root-gates``                       every root gate's stuck enable changes scan out
``check-reset-order``                      load release 31.4 to 35.8 ns after the core's
=========================================  =================================================

Setup at slow is +0.515 ns in func and bist (goal +0.20 ns), on bank 2's
read data into the loader's readout register, and +0.643 ns in shift and
capture; hold is +0.099 ns at fast. In shift at slow the latest chain
register is 1.06 ns after the mean of the 5,982 (4.015 against 2.955 ns,
from sign-off's clock arrivals), under the 1.2 ns limit.

Idle standard-cell power by layout (idle window of the idle workload,
typical corner; release 2.0 and 2.1 from their record builds, the trial at
the unfilled ECO stage):

==============================  ============  ============  ============
Layout                          Release 2.0   Release 2.1   Trial 13a28e8
==============================  ============  ============  ============
Always-on gate, clock cells     0.401 mW      0.532 mW      0.423 mW
All standard cells              1.752 mW      1.977 mW      1.791 mW
Share of full load              3.14%         3.51%         3.19%
==============================  ============  ============  ============

The record run's layout, with two spur buffers fewer to the muxes, drew
1.736 mW (3.09%). ``make power-branches`` in its release run gave the
always-on gate's clock cells 0.427 mW, its registers 0.388 mW, the trunk
and hub 0.330 mW and the free-running load domain 0.273 mW at idle.

The release run
---------------

``make release`` ran as one command on the record build, with the checkout
at 38a26a8 (the record's figures committed). ``release-built`` found every
stage up to date. The sign-off with ``--release`` at 8 threads passed
(``runs/signoff_2_2_release.txt``)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the hand-off beside it finished after 37 minutes, the
sign-off after 67, with a CI trial beside them (``runs/ci_trials.rst``).
It ended with ``release: FAIL`` on one hand-off step,
``check-capture-sdf-slow``: the scan capture with the slow corner's delays
captured 16 bits other than the capture without delays, all in lane 4, at
registers that take bank 4's read data::

  capture: FAIL chain 1: u_core.g_bank[4].u_lane.weight_s4[5]$_DFF_PN0_ (bit 233 out) is 0 without delays and 1 with delays
  capture: FAIL chain 2: u_core.g_bank[4].u_lane.excess_s4[20]$_DFF_PN0_ (bit 758 out) is 1 without delays and 0 with delays
  FIGURE capture_chain_1_differ 4
  FIGURE capture_chain_2_differ 12
  checks: 0 timing check violations

The same run with the fast corner's delays (``make check-capture-sdf-fast``,
run by hand on the same build afterwards, since the hand-off stops at the
first failure) passed with 0 bits different. The scan shift and BIST runs
with delays at typical, slow and fast passed with 0 timing check
violations, and so did the power and IR reports (drop at 1.25 times full
load 1.50% on VDD and 1.22% on VSS, estimates), the power by branch, the
views and their read-back. Release 2.1's build passed the same capture at
slow and fast.

What was read: the sign-off's hold slack at bank 4's pins in capture and
shift at slow is +0.335 ns at least (``B_ADDR[3]`` from ``index_s8[3]``),
and at the ``weight_s4`` and ``excess_s4`` registers +0.428 ns, so static
timing shows no race there. The capture at slow was then run again by hand
on the same build with and without delays, dumping waveforms, and bank 4's
port A output was sampled before every port A clock edge in both. The two
runs first part at 221.81 us, in the scan load: at that edge port B writes
0x81c0a000 to address 0x50 while port A reads address 0x50, both enables
set by the shifted-in bits. With the slow delays the port B clock reaches
the macro 1 ps before port A's (221.813620 against 221.813621 us), and the
SRAM model returns the word just written; without delays both clocks rise
together and it returns the old word, 0. From there port A's output
differs at 1,192 of the 3,008 sampled edges, and the capture takes it into
lane 4's registers. So the difference comes from a read and a write of one
address in one cycle, which random scan data makes, and which the model
resolves by the order of the two clock edges; it is not a path that static
timing misses. The own capture check did not then treat SRAM data after
such a collision as unknown, so that run failed and release 2.2 was at
first signed off but not released. Why release 2.1's layout passed the same
capture was not checked.

The second release run
----------------------

The capture check was then mended, not the layout (cc097e1, 63f478a;
Octans own checks, Scan capture, SRAM read data left undefined). The SRAM
macros leave undefined two kinds of access that random scan data makes in
the load: a read of an address that the other port writes at the same edge,
and any access at an edge where the port's BIST select changes, a pin with
no timing arc in the macro's timing views. The kit's model resolves both by
the order of events, so runs with and without delays could differ there. A
monitor bound into every SRAM model now follows the load cycle by cycle and
marks the ports whose read data, and the words whose content, the silicon
leaves undefined, and the compare leaves out the captured bits that such
read data reaches.

The first version (cc097e1) followed read and write collisions only. On the
record build it made pattern seeds 1 and 2 equal at slow, but seed 3 still
differed at 17 bits of lane 5. Probing bank 5 in both runs showed the second
kind: at 272.41 us its ``A_BIST_EN``, a scan flop's bit, changed at the
clock edge; without delays the model took the old value and read address
0x9b, with the slow delays it took the new one and made no read. The second
version (63f478a) follows the BIST selects and the words as well, and the
single-port membership SRAMs. By hand on the record build, seeds 1, 2 and 3
at slow then passed, with 230, 520 and 263 of the 5,982 captured bits left
out.

``make release`` ran again as one command on the record build, with the
checkout at 63f478a. ``release-built`` found every stage up to date.
The sign-off with ``--release`` at 8 threads passed
(``runs/signoff_2_2_release_2.txt``)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the hand-off beside it passed and finished after 49
minutes, the sign-off after 78, with a CI trial of the same commit and the
load hold proof (Open in the README) running beside them; the run ended
with ``release: PASS`` after 78.5 minutes. Every own check passed as in the
record run. In the hand-off the scan shift and BIST runs with delays at
typical, slow and fast and the captures with the slow and fast delays
passed with 0 timing check violations. The captures with delays equalled
the capture without on every compared bit; the monitors counted 1,467 read
and write collisions and 2,603 BIST select changes in the load and left the
read data of banks 1, 2, 4, 5, 6 and 7 undefined at the capture, so 230 of
the 5,982 captured bits were left out (34, 126, 70 and 0 in chains 0 to 3)::

  capture: chain 1: 1370 of 1496 captured bits compared, 0 unknown in both runs, 126 left out as undefined SRAM read data, and 8 shifted-in bits, 0 bits differ
  capture: CHECK PASS

The power and IR reports gave a drop at 1.25 times full load of 1.50% on
VDD and 1.22% on VSS (estimates), and the views and their read-back passed.
Release 2.2 is released; it replaces release 2.0 as the shipped layout.

``runs/layout_2_2.png`` and ``runs/routed_layout_2_2.png`` were drawn by
``make layout-picture`` and ``make routed-picture`` from the record build.
