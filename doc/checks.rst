=================
Octans own checks
=================

The sign-off command judges the testbench, equivalence, timing, the layout
and its decks, but it does not measure several of the targets of the
Octans-CPA requirements (Targets), nor the scan, reset and BIST simulations
that the requirements ask of the project itself (Verification and sign-off).
The checks described here cover that remainder. Each one is a short script
or bench in ``checks/``, runs on the chip as built, prints its progress and
ends with a clear verdict. A check that cannot run fails: a missing netlist,
tool or report section, a line it cannot parse, a crash or a time-out is
never taken as a pass.

You run them all with ``make own-checks``, or one at a time with the targets
below. Results and logs go to ``build/checks/``.

=========================  ==========================================================  ==============================
Target                     Measures                                                    Reads
=========================  ==========================================================  ==============================
``check-scan``             shift through each of the four scan chains                  layout netlist, chain report
``check-unknowns``         no unknown control output after reset                       RTL, synthesized and layout netlists
``check-bist``             memory BIST started and read over SPI                       layout netlist
``check-power``            idle and half-load power against full load                  layout, three bench workloads
``check-selects``          SRAM chip selects at idle and at half load                  the power runs' activity
``check-gating``           share of flops behind a clock gate                          layout netlist
``check-gating-synth``     the same on the synthesized netlist                         synthesized netlist
``own-checks-bad``         every check above on its bad input, which it must fail      ``tests/cases``
=========================  ==========================================================  ==============================

The layout netlist is written afresh on every run from the routed layout
(``build/flow/final.def``) or, while there is none, from the last placed stage
(``build/flow/7_detail_place.def``). The first line of each check's output
names the layout that it read, so that a figure can be traced to its stage.
You can point the checks at another layout with ``LAYOUT_DEF=...``.

Simulation
==========

The simulations run in four states in the project's simulator, which the
tool include in ``tools/`` names. Its command comes from there as ``SIM``,
which takes a file list after ``-f`` and plusargs, and ``SIM_NETLIST_FLAGS``
adds what a netlist with the kit's zero-delay cell models needs. The file lists are written to ``build/checks`` and hold the kit's cell, pad and
SRAM models with ``FUNCTIONAL`` defined, the design or netlist, and the
bench. Every simulation must exit 0 and print ``CHECK PASS``, and any
``$error`` fails it.

``checks/checks_tb.sv`` is the bench of the scan, reset and BIST checks. It
drives the ports of ``octans`` alone and selects its test with ``+check=``.

Scan shift
==========

``checks/scan_chains.py`` traces each chain in the layout netlist, from the
``scan_in`` pad through the ``SCD`` pins of the scan flops and the ``D`` pins of
the lock-up latches to the ``scan_out`` pad, passing through buffers and
noting any inversion. The flops of each chain must appear in the same order
as in the flow's chain report (``build/flow/scan_chains.txt``), and every flop
of the netlist must be on a chain.

From the clock of each element in shift mode, the script derives how many
shift clocks a bit takes from ``scan_in`` to ``scan_out``. A rising-edge flop
takes its data at the next rising edge, a falling-edge flop at the next
falling edge, and a lock-up latch passes it when it next opens. With the
data applied 5 ns after a rising edge and ``scan_out`` sampled 2 ns before the
next one, a chain of rising-edge flops alone takes as many clocks as it has
flops. A chain that starts with falling-edge flops, or crosses a clock domain
through a lock-up latch, can take one clock fewer or more.

The bench then holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1, runs
``core_clk`` at 40 ns, and shifts zeros into all four chains until each is
flushed, then a single one followed by random bits. A chain passes when the one reaches ``scan_out``
after exactly the derived number of clocks and every later bit follows it.

The check leaves out capture cycles and any timing. The cell models have no
delay, so a hold fault in a chain shows only in the sign-off timing of the
shift mode.

Control outputs after reset
===========================

The bench starts with ``rst_n`` unknown, asserts it for 200 ns and releases it.
From 60 ns after ``rst_n`` falls to the end, it samples ``done``, ``irq``,
``load_ready``, ``spi_miso`` and ``scan_out`` on every edge of ``core_clk`` and
``load_clk`` and on every rising edge of ``spi_sclk``, and fails on any unknown
bit. In that time it reads ID, STATUS and BIST_RESULT over SPI, sends a
state packet through the load port, reads it back and issues a soft reset,
so that the outputs move. The check runs on the RTL, on the synthesized
netlist and on the layout netlist.

It covers the chip reset and one soft reset in function mode only. It does
not check the values of the outputs, which the testbench does.

Memory BIST
===========

The bench resets the chip, writes BIST_START to COMMAND, checks that
BIST_RESULT shows busy, and polls BIST_RESULT every 1,000 core cycles until
busy clears. It then requires BIST_RESULT to be exactly finished and passed
(``0x00060000``), names each SRAM whose fail flag is set, and requires STATUS
to show BIST_BUSY clear. The SRAMs are the kit's behavioural models, so the
check shows that the BIST logic of the netlist runs March C- to the end over
SPI on fault-free memories. It says nothing about faults inside the
macros.

Power of the three workloads
============================

Power is measured at the typical corner from the activity of three runs of
the top-level testbench on the layout netlist.

=============  ==============  ============================================
Workload       Bench run       Window
=============  ==============  ============================================
full load      ``workload``    from START to the ``done`` pin
half load      ``half_load``   from START to the ``done`` pin
idle           ``idle``        the 40 us in which the loaded chip idles
=============  ==============  ============================================

Each window is found first in an RTL run of the same bench, from the
``FIGURE idle_start_ns`` and ``idle_end_ns`` lines and from the bench's own run
start and done times, which ``checks/power_tb.sv`` prints. The window is then
narrowed by 500 ns at each end, so that the start command, the drain and the
status pins stay outside it. In the netlist run, ``checks/power_tb.sv`` dumps
the chip's nets over that window alone, checks that an idle window holds no
SPI frame or load word and that a run window ends before ``done`` rises, and
the netlist run must print the same run times as the RTL run.
``checks/activity.py`` then moves the activity from nets to cell pins, and
``checks/power.tcl`` reads the layout with the typical Liberty of the cells,
pads and SRAMs, adds parasitics and reports power. Parasitics are extracted
from a routed layout, or estimated from the placement before routing.

``checks/power_targets.py`` compares the workloads. Standard-cell power is the
sequential, combinational and clock groups. Core power adds the SRAMs. Pad
power is reported but left out of both.

=========================================================  ========
Target of the requirements                                 Limit
=========================================================  ========
idle standard-cell power against full load                 15%
half-load core power, SRAMs included, against full load    65%
=========================================================  ========

The check also fails when fewer than 95% of the pins get an activity from the
dump, or when the testbench fails a workload on the netlist, because the
activity of a failing run is not that of the workload. It still prints the
figures in both cases.

The timer weighs the internal power of an SRAM access by the share of time
that the chip select is high, taken apart from the toggling of the SRAM
clock. That is right only over a window of steady operation, which is why
each window holds one kind of activity alone.

Every figure that includes SRAM power is an estimate, because the kit models
the SRAMs with typical-only Liberty tables. Figures from a placed layout are
estimates as well, since the wires are estimated and the clock tree is not
yet built. Glitches are not counted, because the netlist runs without delays.

Full-load power for the IR drop check
-------------------------------------

The sign-off command judges the static IR drop at the power of its own
workload run and needs no figure from this check. It computes that power over
the window that its power settings give. Without a window it averages the
whole ``workload`` run, which spends most of its time loading and checking,
and the drop would be judged at far less than full-load power. The SRAMs
would count for almost nothing, for the reason given above. The window
therefore has to name the bench figures ``run_start_ns`` and ``run_end_ns``.
``build/checks/power/summary.txt`` gives the full-load core power and the
power of each SRAM, so that you can compare the two results.

SRAM chip selects
=================

``checks/chip_selects.py`` finds the ``A_MEN`` and ``B_MEN`` pins of the eleven
SRAMs in the layout netlist and reads, from the idle and half-load windows of
the power runs, how long each was high or unknown and how often it toggled.
At idle no chip select may be high or unknown at any time. At half load the
banks that the half-load case leaves disabled in CONFIG (banks 4 to 7) must
keep theirs low, and so must the membership memory M2, which holds only
fields of banks 5 to 7. The check prints the duty of every chip select.

It judges only the two windows, not the loading before them.

Clock gating
============

``checks/clock_gating.py`` traces the clock pin of every flop back through
buffers and inverters, as the Liberty functions of the cells describe them,
until it reaches a clock pin of the chip, a clock gate cell
(``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``) or another cell such as a test clock
mux. A flop counts as gated when a clock gate lies on that path. The target
is at least 90% of the flops. Latches, the lock-up latches of the scan chains
among them, are counted apart. The check lists the ungated flops by unit and
writes the flops of each clock root and gate to ``build/checks/layout``.

It counts flops, not their clock power, and treats a gate that is always open
like any other.

Bad inputs
==========

Every check is shown to fail on a small bad input in ``tests/cases``, and
``make own-checks-bad`` passes only when each one fails for the stated
reason.

========================  =====================================  =======================================================
Target                    Input                                  Must report
========================  =====================================  =======================================================
``check-scan-bad``        ``scan_sce_tied.v``                    chain 2, whose first flop has its scan enable tied low
``check-unknowns-bad``    ``unknowns_unreset.sv``                ``done`` unknown, from a register that no reset clears
``check-bist-bad``        ``bist_stuck_bit.v``                   every bank, from a bank SRAM model with a stuck bit
``check-power-bad``       ``power_idle_high/``                   idle standard-cell power at 32% of full load
``check-gating-bad``      ``gating_low.v``                       two of five flops gated
``check-selects-bad``     ``selects_bad.v`` and its two tables   bank 2 selected at idle, bank 6 written at half load
========================  =====================================  =======================================================
