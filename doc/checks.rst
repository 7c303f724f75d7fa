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
``check-scan``             shift and capture through each of the four scan chains      layout netlist, chain report
``check-scan-sdf``         the same with the delays of the routed layout               layout, sign-off's parasitics
``check-capture``          captured bits of a random pattern, without delays           layout netlist, chain report
``check-capture-sdf``      the same bits with the delays of the routed layout          layout, sign-off's parasitics
``check-sram-collision``   the SRAM monitor of the capture runs                        one SRAM model, own bench
``check-capture-sram``     the compare leaving out undefined SRAM read data            ``tests/cases``
``check-bist-sdf``         BIST over SPI with the delays of the routed layout          layout, sign-off's parasitics
``check-unknowns``         no unknown control output after reset                       RTL, synthesized and layout netlists
``check-bist``             memory BIST started and read over SPI                       layout netlist
``check-power``            idle and half-load power against full load                  layout, three bench workloads
``check-idle-clocks``      no clock edge at a gated core register in the idle window   the idle run's activity
``check-gates``            the root-level gates close after each kind of work          RTL, own bench
``check-reset-order``      core and load reset order in each soft reset                RTL, own bench
``power-branches``         power of each workload by clock branch and by unit          the power runs' activity
``check-selects``          SRAM chip selects at idle and at half load                  the power runs' activity
``power-reports``          power by unit, domain and SRAM, and static IR drop          the power runs, the layout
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
of the netlist must be on a chain but the spare flops, which it leaves out.

From the clock of each element in shift mode, the script derives how many
shift clocks a bit takes from ``scan_in`` to ``scan_out``, and whether the
first flop takes ``scan_in`` on the falling edge. A rising-edge flop takes its
data at the next rising edge, a falling-edge flop at the next falling edge,
and a lock-up latch passes it when it next opens. A chain of rising-edge
flops alone takes as many clocks as it has flops. A chain that starts with
falling-edge flops, or crosses a clock domain through a lock-up latch, can
take one clock fewer or more.

The bench drives the protocol of the Octans interface specification (Scan
test). It holds ``test_mode`` and ``rst_n`` at 1, ``spi_cs_n`` at 1 and
``spi_sclk``, ``load_clk``, ``spi_mosi``, ``load_data``, ``load_valid`` and
``load_last`` at 0, and fails if any of them changes while the test runs.
``core_clk`` runs at 40 ns. ``scan_in`` changes 1, 5 or 9 ns after each rising
edge, in turn, and ``scan_out`` is sampled 2 ns before the next rising edge.
``scan_en`` changes 10 ns after a falling edge. The bench fails its own drive
if ``scan_in`` leaves its window, or if ``scan_en`` changes while ``core_clk``
is high or more than 10 ns after the falling edge.

Each chain gets the same stream, built from ``F`` bits, where ``F`` is the
longest chain plus 8:

#. ``F`` zeros, a walking one and ``F`` zeros, then ``F`` bits of 0011
#. one capture clock, with ``scan_en`` at 0 for one ``core_clk`` pulse
#. ``F`` bits of 0011 starting with 11, then ``F`` zeros, a walking one and ``F`` zeros

A chain passes when the walking one reaches ``scan_out`` after exactly the
derived number of clocks and every bit out matches the stream, before and
after the capture. The bits that the capture loads are not predicted, so the
bench skips the clocks in which they come out. It skips one clock more on a
chain whose first flop takes ``scan_in`` on the falling edge, since that edge
of the capture pulse takes the bit driven just after it. The stream after the
capture starts with a one, so that a chain that still captures on the first
clock after it fails.

In zero delay the check shows that the chains are connected, have the
reported lengths, and shift again after a capture. The runs with delays
below add the timing of the routed layout.

Chains of an ECO layout
-----------------------

An ECO that makes a spare flop into a register stitches it into a chain, and
its layout step writes the chain report of its own layout beside its DEF
(``build/eco1/flow/scan_chains.txt`` for ECO 1). ``eco1-checks`` runs
``check-scan`` on the ECO's layout with ``SPARE_USED`` set to the ECO's list of
used spares, which make passes to the script as ``--used``. The script then
leaves out exactly the spare flops that are not in the list and counts the
used ones with the other flops. A used spare flop that is on no chain fails
the check with its name. Without a list, as on the base, every ``spare_*``
flop is left out, and a chain that holds more flops than are counted fails.
A name in the list that is not a spare cell of the netlist also fails.

On the layout of ECO 1 (``make eco1-gds`` into a build folder of its own,
then ``check-scan`` with ``SPARE_USED``) the check traces chain 2 with 1,495
flops and the other three with 1,494, leaves out 174 spare flops, and the
walking one leaves chain 2 after 1,495 clocks.

``make check-scan-used-bad`` runs the script on small netlists in
``tests/cases``, four chains of two flops and two tied spare flops. It must
pass with no list, and with ``spare_001_flop`` listed as used and stitched
into chain 0. It must fail on that list when the flop is off the chains, and
on the stitched netlist without the list.

``make eco1-scan-bad`` builds ECO 1 without its stitch (``ECO_STITCH=0`` to
the layout script) into ``build/eco1/unstitched`` and runs the chain check on
it with the ECO's list of used spares. It passes only when the check fails
with ``used spare flop spare_146_flop is on no chain``. ``make
eco1-connections`` compares that layout with the routed layout of release
1.4: the pins of every used spare and every pin of every rerouted net must be
equal (``eco/eco1/connections_1_4.txt``, written by
``eco/eco1/connections.py``). ``eco1-checks`` runs both after the ECO's own
checks.

The ECO register at scan out
----------------------------

``make check-eco-register`` runs on the ECO's layout netlist with the list of
used spares. ``checks/eco_register.py`` finds the one used spare flop, its
chain and its bit of the unload in the layout's chain report, after tracing
that chain in the netlist. The test then writes IRQ_ENABLE over SPI with bit 2
set and bits 1 and 0 clear, reads it back, enters test mode, gives one
capture clock with ``scan_en`` low and shifts the chain out to the register's
bit, which must be 1. A second pass writes the opposite values and must see
0. Because the neighbours on the chain are IRQ_ENABLE bits 1 and 0, a bit
read one place off fails both passes.
``make check-eco-register-bad`` runs the same test on two copies of the
netlist whose register output is tied to 0 and to 1
(``checks/stick_output.py``), and passes only when each fails at scan out
with the register's name, its bit and chain, and the expected and seen value.
Both run in ``eco1-checks``. On the stitched layout of ECO 1 the register is
bit 512 of chain 2's unload, and both passes took about 8 s.

Runs with delays
----------------

``make check-scan-sdf`` and ``make check-bist-sdf`` repeat the two checks on
the layout netlist with the delays of the routed layout, at each corner of
``SDF_CORNERS`` (by default ``typ slow fast``), and ``check-scan-sdf-typ``
runs one corner. ``checks/sdf.tcl`` reads the layout with the Liberty of the
corner and the parasitics that sign-off extracted from the same layout
(``SDF_SPEF_DIR``, by default ``build/signoff-release/parasitics``), and
writes ``build/checks/sdf/CORNER.sdf`` with the cell delays, the wire delays
and the timing checks of every cell, pad and SRAM. You must point
``SDF_SPEF_DIR`` at a sign-off run of the layout that you check, because
parasitics of another layout leave nets without wires.

===========  ==============================  ==============================  ==================================
Corner       Standard cells                  Pads                            SRAMs
===========  ==============================  ==============================  ==================================
typ          ``typ_1p20V_25C``               ``typ_1p2V_3p3V_25C``           ``typ_1p20V_25C``
slow         ``slow_1p08V_125C``             ``slow_1p08V_3p0V_125C``        ``slow_1p08V_125C``
fast         ``fast_1p32V_m40C``             ``fast_1p32V_3p6V_m40C``        ``fast_1p32V_m55C``
===========  ==============================  ==============================  ==================================

The SRAMs keep their functional model, which has no specify block. The
simulator times them at their pins from the SDF (clock to data out, and
their timing checks). The kit's SRAM Liberty has no arc from a BIST clock
(``A_BIST_CLK``, ``B_BIST_CLK``) to the data out, so ``sdf.tcl`` gives each
BIST clock the clock-to-output of its port's functional clock. Without these
arcs a BIST read would come 1 ns after its clock at every corner, from the
model's own default, and the BIST runs would not time the SRAM reads. The
BIST read delay is therefore an estimate.

The bond pads and antenna diodes have no model, and
``sdf.tcl`` counts the wire entries that end on them. The run fails unless
every cell, path and timing check of the SDF is annotated and exactly those
wire entries are left over, and it fails on any timing check violation. The
simulator's SDF option and the patterns of its summaries come from the tool
include.

The scan runs also depend on the hold time of the path from each
``scan_in`` pad to the first flop of its chain. The bench changes ``scan_in``
as early as 1 ns after the rising edge of ``core_clk``, so that path must be
longer than the clock's insertion delay to that flop, as sign-off's shift
mode requires with its minimum input delay of 0 ns. If it is not, the first
flop takes the new bit at the same edge, and the chain loses bits without any
timing check violation, because the flop sees a clean setup of the wrong bit.

``make final-netlist-sims`` runs the scan, capture and BIST checks in zero
delay and with delays, and collects their figures and verdicts in
``build/checks/final_netlist/figures.txt``, headed by the layout they ran on.

Scan capture
============

The shift check skips the bits that the capture loads. ``make check-capture``
looks at them: it loads a random pattern into the four chains, applies one
capture clock and unloads every captured bit, on the layout netlist without
delays. ``make check-capture-sdf`` runs the same pattern with the delays of
the routed layout at each corner of ``CAPTURE_CORNERS`` (by default ``slow
fast``), and ``check-capture-sdf-fast`` runs one corner. Every captured bit of
a run with delays must equal the bit of the run without delays. The SDF, the
annotation rules and the timing checks are those of the shift runs.

The bench (``+check=capture``) holds the inputs and drives ``scan_in`` as the
shift check does, at the same 40 ns clock. It draws the bits of all four
chains from a 32-bit xorshift generator seeded with ``CAPTURE_SEED`` (1 unless
you set it), so that every run of one seed shifts the same bits. ``L`` is the
longest chain's count of captured bits plus 8.

Before the pattern, the bench asserts ``rst_n`` for 200 ns, clears every SRAM
with the memory BIST over SPI at the 40 ns test clock, fails unless
BIST_RESULT reads 0x00060000, and raises ``test_mode`` while ``core_clk`` is
low. Without that, the flops above the SRAMs capture the models' unknown
words (the Octans testbench guide, section Scan capture unknowns).

#. ``L`` clocks with ``scan_en`` at 1 load the first pattern.
#. ``scan_en`` falls 2 ns after the falling edge before the capture edge.
   One ``core_clk`` pulse follows with ``scan_en`` at 0. Flops clocked on
   the rising edge capture at its rising edge, and those on an inverted
   clock (the SPI output and the falling-edge load registers) at its falling
   edge.
#. ``scan_en`` rises 2 ns after that falling edge, and ``L`` more clocks
   unload the chains while a second pattern is shifted in.

The Octans interface specification (Scan test) lets ``scan_en`` change from 0
to 10 ns after a falling edge. The bench uses the early end of that window, so
that the runs with delays time the hold of ``scan_en`` at the flops that
capture on the falling edge. ``+scan_en_after_fall_ns=`` moves it within the
window.

The bench samples ``scan_out`` 2 ns before each rising edge of the unload and
fails unless the last bits out of each chain are the start of the second
pattern. It writes every bit out after the capture edge, as ``0``, ``1``,
``x`` or ``z``, to ``build/checks/capture/zero_delay.txt`` or
``sdf_CORNER.txt``, one line per chain, under a header with the seed and the
clock counts. A line of the SRAM monitors (below) follows the chains: how
many monitors ran, how many read and write collisions and BIST select
changes the load made, and how many ports held undefined read data at the
capture, with one line naming each such port.

SRAM read data left undefined
-----------------------------

Each constraint bank is a two-port SRAM whose port A reads and port B
writes, both on the core clock, and each membership memory a single-port
SRAM. A BIST select on each port (``A_BIST_EN``, ``B_BIST_EN``) switches it
between the function and the BIST inputs. In shift the enables, addresses
and selects come from scan flops, and a random pattern makes accesses whose
result the macro leaves undefined, while the kit's simulation model picks one
by the order of events:

* a read of an address that the other port writes at the same edge: the
  model returns the old word when both clocks rise in one time step, as in
  the run without delays, and the new word when port B's clock arrives
  first, as the routed layout's delays can make it;
* a change of a port's BIST select at its clock edge: the select has no
  timing arc in the macro's timing views, so whether that edge makes the
  function access, the BIST access or none is undefined; the model takes the
  select's value at the edge, which the delays decide.

Captured bits that take such data would differ between the runs although
the silicon gives neither value. Release 2.2's layout showed both: bank 4 at
the slow corner with pattern seed 1, from a collision, and bank 5 with seed
3, from a BIST select change.

``checks/sram_collision.sv`` is therefore bound into every instance of the
models' two-port and single-port cores in the scan and capture runs (for a
single-port SRAM, port A alone). In test mode one core
clock drives every port, so it counts cycles by the bench's ``core_clk``:
from the start of the load it takes each port's function and BIST inputs
1 ps after each rising edge, before any register launched by that edge can
change them, takes the BIST selects again at the falling edge, and judges
the cycle. Each of the four port clocks must rise exactly once per cycle of
the load; anything else is an error, since the cycle could not be judged. A
port's read data becomes undefined after a read whose select changed, a read
of an address that the other port may write in that cycle, and a read of an
undefined word, and defined again by any other read. A word becomes
undefined after a write whose select changed (it may or may not happen) or a
write by both ports, and defined again by any other write; the data come from
scan flops, so a defined write writes defined data. At the falling edge
before the capture edge, half a clock after the last load edge, the bench
asks every monitor which ports hold undefined read data and writes them,
with the counts of collisions and select changes, to the capture file.

The compare reads that line from both runs and fails unless they name the
same ports and as many monitors as the netlist has SRAMs. From the
data outputs of each undefined port it follows the netlist forward through
combinational cells and assigns to the first flops or latches, whatever input
pin it reaches, and leaves their captured bits out of the compare; it fails if
that data reaches a clock gate, which it does not follow. It prints, for each
chain, how many bits it left out. This is structural, so a flop whose value
does not in fact depend on the undefined bits is left out as well. On release
2.2's layout, pattern seeds 1 to 3 left the read data of 6, 11 and 7 of the
11 SRAMs undefined at the capture and 230, 520 and 263 of the 5,982 captured
bits out, with 1,414 to 1,546 collisions and 2,451 to 2,603 select changes in
each load; the captures at the slow corner equalled those without delays on
every other bit (runs by hand on the record build of release 2.2).

``make check-sram-collision`` runs the monitor's unit bench,
``tests/cases/sram_collision_tb.sv``, on a two-port and a single-port macro
of the kit, with every port clock on one clock: reads and writes of one
address, a read of another address, cycles with no access, each port's BIST
select rising or falling at an edge with and without an access, reads of a
word left undefined, BIST reads and writes, and writes of one address by
both ports, with the counts and the state of port A's data and of the words
written checked after each cycle, and the read data of two reads. ``make check-capture-sram`` compares
two capture files of ``tests/cases/capture_sram_small.v``, the four small
chains with a two-port SRAM whose port A data reaches two flops, which differ
at those two flops alone and name port A as undefined; it must pass with one
bit left out in each of two chains. Both run in CI, and
``check-sram-collision`` also before ``check-capture``.

``checks/capture_compare.py`` traces the chains in the layout netlist as
``scan_chains.py`` does. It follows the bit that each flop captured from the
falling edge of the capture pulse through the rest of its chain, with the
clock edge of each flop and the open phase of each lock-up latch, to the
unload clock at which it reaches ``scan_out``. The flops of a chain must fill
its captured bits exactly. Without ``--actual`` it lists the flops whose
captured bit is unknown in the run without delays, counts them per chain, and
fails when more than ``--unknown-max`` of them are unknown
(``CAPTURE_UNKNOWN_MAX``, 0 unless you set it).
With it, each bit is judged as follows:

=================  ===========================  ==========================
Without delays     With delays                  Result
=================  ===========================  ==========================
``0`` or ``1``     the same                     equal
``0`` or ``1``     the other, ``x`` or ``z``    differs
``x`` or ``z``     ``0`` or ``1``               differs
``x`` or ``z``     ``x`` or ``z``               unknown in both, left out
=================  ===========================  ==========================

A captured bit that takes undefined SRAM read data is left out before this
table is applied (see above). A differing bit fails the check and is reported
with its chain, flop and position. The check also fails on a missing file, a
file cut short, a file without the line of the SRAM monitors, a
chain of another length and two runs of different seeds or clocks. It prints
the captured bits compared, those unknown in both runs, those left out as
undefined SRAM read data and those that differ, for each chain.

The run without delays is the reference, and nothing predicts the captured
bits from the RTL. A race between the core, load and SPI domains, which the
test clock muxes join in test mode, shows only on flops whose source changes
at the capture edge, which for one random pattern is about half of them. You
can run other patterns with ``CAPTURE_SEED=...``.

Root clock gate enables
=======================

The always-on, host, run and BIST-unit gates of the core clock
(``u_core.u_always_on_clock_gate.u_cell`` and the three beside it, each an
``sg13g2_slgcp_1``) take their test enable ``SCE`` from ``scan_en``. Shift
therefore passes every clock, and the capture pulse passes a gate only while
its ``GATE`` pin is high. The host, run and BIST-unit enables are registers of
the clock control, loaded by shift like any other flop, and the always-on
gate's enable is tied high. A fault that holds ``GATE`` at 0 changes the
captured bits, and ``make check-root-gates`` shows that it does on the layout
netlist.

For each gate, ``checks/stick_input.py`` writes a copy of the layout netlist
whose ``GATE`` pin is held at 0 while the ``test_mode`` pad's net is high and
follows its own net otherwise. The pin is not stuck in function mode because
the capture run clears the SRAMs with the memory BIST first, which a closed
host or always-on gate would stop. The capture bench (``+check=capture``) then
runs on the good netlist and on each copy at every pattern seed of
``ROOT_GATES_SEEDS`` (1 to 8 unless you set it), and ``checks/root_gates.py``
compares the bits of each copy with the good bits of the same seed.

A host, run or BIST-unit copy can only differ when the pattern loads a 1 into
that gate's enable register, which about half the seeds do. A gate therefore
passes when its copy differs from the good netlist at one seed at least, and
fails when it gives the good bits at every seed. The script prints, for each
gate and seed, the bits that differ and how many of them come from flops
clocked through the gate in test mode. It also fails on a good capture with an
unknown bit, a capture file of another seed or clock count, a gate that is not
a clock gate of the netlist or clocks no chained flop, and any bench run that
fails. These runs are all without delays, where the SRAM models resolve the
undefined accesses of the load the same way in the good netlist and in each
copy, so they run without the SRAM monitor: their capture
files name 0 monitors, which ``root_gates.py`` reads but does not judge.

====================================  ==========================================================
Target                                Netlist
====================================  ==========================================================
``check-root-gates``                  the layout netlist and chain report of the build
``check-root-gates-given``            ``ROOT_GATES_NETLIST`` and ``ROOT_GATES_CHAINS``, with
                                      ``SPARE_USED`` for an ECO's layout
``check-root-gates-bad``              a copy of the layout netlist with the four ``SCE`` pins on
                                      the ``test_mode`` pad's net
====================================  ==========================================================

``make check-root-gates`` on the placed layout of revision B
(``7_detail_place.def``, before the clock tree) passed with these figures, in
40 simulations and 61 s:

===================  ====================  ===================================
Gate                 Chained flops behind  Seeds at which the copy differs
===================  ====================  ===================================
always-on            582                   1 to 8, 92 to 125 bits
host                 1,163                 3, 5 and 6, 26 to 53 bits
run                  1,129                 2, 5 and 7, 128 to 190 bits
BIST unit            82                    2, 5 and 7, 9 to 30 bits
===================  ====================  ===================================

Every differing bit came from a flop behind the stuck gate. The same target on
a routed layout of revision B (``final.def`` of the same build) gave the same
figures in 73 s, and ``check-root-gates-bad`` caught its copy in 81 s.

On the layout netlist of the shipped ECO 1 layout of release 1.5, whose four
gates take ``SCE`` from ``test_mode``, ``make check-root-gates-given`` with its
chain report and the ECO's list of used spares fails every gate, with 0 bits
differing at all eight seeds:

.. code-block:: text

   root gates: FAIL u_core.u_host_clock_gate.u_cell with GATE stuck at 0 gives the good bits at every pattern seed (1 2 3 4 5 6 7 8)

``make check-root-gates-bad`` needs no file of release 1.5.
``checks/move_pins.py`` moves the four ``SCE`` pins of the layout netlist to
the net of ``u_pad_test_mode``, as release 1.5 had them, and the same test
runs on that copy. The target passes only when the test fails for each of
the four gates with ``FAIL <gate> with GATE stuck at 0 gives the good bits at
every pattern seed``. It runs in ``own-checks-bad``, and on the placed layout of
revision B it took 71 s.

The test covers ``GATE`` held at 0 on these four gates alone. ``GATE`` held at
1, the eleven BIST clock gates, which clock only SRAM pins and no chained
flop, and the load clock gate are not covered by it.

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

Soft reset order
================

``check-reset-order`` runs the RTL in ``checks/checks_tb.sv`` with
``+check=reset_order``. After a chip reset it sends SOFT_RESET four times: at
idle, into a stream of back-to-back load words, during a run and during BIST.
The run has 16 variables in bank 0 and 256 sweeps, and STATUS must show
RUNNING before the command. BIST_RESULT must show BIST busy before the last
one. A whole BIST before the run clears the SRAMs, so the run reads known
memberships. Each command is followed by 1 us without a frame.

For each soft reset the bench records the edges of the core domain reset
(``u_core.core_rst_n``) and of the load domain reset (``u_core.load_rst_n``)
and fails unless:

* each of the two resets asserts and is released once,
* the core reset lasts at least 16 edges of the sequencer's clock,
* ``load_ready`` is low when the core reset asserts,
* the load reset asserts while the core reset is asserted,
* the load reset is released after the core reset, inside the window below,
* ``load_ready`` rises only after both resets are released.

The sequencer clears its load hold at the first core edge that sees
``core_rst_n`` high, and the two stages of the load reset synchronizer take
the cleared hold at the next two ``load_clk`` edges. The load reset must
therefore rise more than one and at most two load cycles after that core
edge. At 115 MHz and 50 MHz that is 28.7 to 48.7 ns after the core reset,
inside the three ``load_clk`` cycles of the Octans interface specification
(Resets). Because the names are those of the RTL, the check runs on the RTL
alone.

The early end of the window matters more than the order. A sequencer that
clears the load hold before it sees the core out of reset still releases the
load domain after the core domain at this clock ratio, because the core
synchronizer's two core cycles are shorter than the load synchronizer's two
load cycles. Such a fault moves the load release one load cycle earlier when
a ``load_clk`` edge falls in the two core cycles between the early and the
correct clear. At the other phases, about 2.6 ns of each 20 ns load cycle, it
gives the same edges at both resets and the check cannot see it.

The run of ``make check-reset-order`` on the RTL of df3752a (2026-12-25)
passed in about 1 s with these figures. The core domain was in reset for 16
core cycles (139.1 ns) each time, and the stream sent 95 words.

=====================  ======================  ======================  ======================
Soft reset             Core reset released     Load reset released     ``load_ready`` rose
                                               after it                after the load reset
=====================  ======================  ======================  ======================
at idle                2,318.788 ns            34.512 ns               60.0 ns
during a load stream   5,214.556 ns            38.744 ns               60.0 ns
during a run           70,399.772 ns           33.528 ns               60.0 ns
during BIST            78,860.980 ns           32.320 ns               60.0 ns
=====================  ======================  ======================  ======================

``make check-reset-order-bad`` runs the check with ``octans_reset_control.sv``
replaced by ``tests/cases/reset_control_load_hold_early.sv``, whose sequencer
clears the load hold at the first core edge of its release step whatever
``core_rst_n`` is. This fault is a surviving mutant of sign-off's draw,
which the testbench does not see at the ports. The target passes only when
the check fails with ``the load reset was released early``. In the run on
df3752a all four soft resets failed, with the load reset released 14.512,
18.744, 13.528 and 12.320 ns after the core reset. That is one load cycle
earlier than in the design, and still after the core reset.

Memory BIST
===========

The bench asserts the reset at time zero, starts ``core_clk`` 100 ns later
and releases the reset at 200 ns. It then enables the BIST-finished
interrupt, writes BIST_START to COMMAND, checks that
BIST_RESULT shows busy, and polls BIST_RESULT every 1,000 core cycles until
busy clears. It then requires BIST_RESULT to be exactly finished and passed
(``0x00060000``), names each SRAM whose fail flag is set, and requires STATUS
to show BIST_BUSY clear. It prints the number of core cycles from the
BIST_START write to the rise of ``irq`` (``FIGURE bist_cycles_to_irq``), which
includes up to three ``load_clk`` cycles of the interrupt's own delay, and
fails if ``irq`` never rises. The SRAMs are the kit's behavioural models, so the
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
from a routed layout, or estimated from the placement before routing. The
extraction is written to a SPEF file and read back, because the timer does
not see the extracted wires otherwise and would count pin loads alone.
``LAYOUT_SPEF=...`` takes a SPEF file of the same layout in place of the
extraction.

``checks/power_targets.py`` compares the workloads. Standard-cell power is the
sequential, combinational and clock groups. Core power adds the SRAMs. Pad
power is reported but left out of both.

=========================================================  ========
Target of the requirements                                 Limit
=========================================================  ========
idle standard-cell power against full load                 6%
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

Power and IR-drop reports
-------------------------

``make power-reports`` runs the three workloads as ``check-power`` does and
then breaks each one down. ``checks/power.tcl`` writes the power of every
instance with the clocks of its clock network and of its data pins, and
``checks/power_reports.py`` sums it by unit, by clock domain, for the clock
tree and for each SRAM. A unit is an instance of ``u_core`` such as
``u_core.g_bank[3].u_lane`` or ``u_core.u_sequencer``. A cell whose name
carries no unit, such as a synthesized gate or a repair buffer, is given the
unit of the nearest named cell that it is connected to, over nets of at most
32 pins. The report counts the cells placed by name and by connection. The
clock tree is every cell whose output carries a clock, split into buffers and
clock gates. Its power includes the switching of the clock nets, which is
charged to their drivers, but not the clock pins of the flops, which stay with
the sequential group.

The same tables give the share of each window in which every chip select is
high. Chip selects are registered on the SRAM clock, so this equals the share
of cycles with the SRAM selected.

``checks/power_ir.tcl`` then solves the static drop of VDD and VSS in the
layout tool with ``analyze_power_grid``. Every instance gets its power from
the workload's table by ``set_pdnsim_inst_power``, and the grid is fed at the
twelve supply-pad feed points of the ``[power]`` sources of the sign-off
configuration, each a 20 um square. Full load is solved once more with every
instance power scaled by 1.25.

================================================================  ========
Target of the requirements                                        Limit
================================================================  ========
static drop on VDD and on VSS at 1.25 times full-load power       2% of 1.2 V
no chip select at idle                                            none
no chip select of a disabled bank (4 to 7) at half load           none
================================================================  ========

The idle and half-load targets of ``check-power`` are judged again from the
same figures. Results go to ``build/power_reports/``: a report per workload
(``workload.txt``, ``half_load.txt``, ``idle.txt``), ``summary.txt`` with the
table of all three and the verdicts, and ``ir_full_load.png``, the drop map of
both rails at full load on one colour scale. The target fails when a report
section is missing, a figure cannot be parsed, the power by instance does not
add up to the timer's groups within 1%, or the IR run did not take the power
of the analysis.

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

A gate whose enable is tied high, through buffers or not, gates nothing and
is left out, so the registers behind the always-on gate count as ungated
unless a leaf gate holds them. The check counts flops, not their clock power.

Idle clocks
===========

``checks/idle_clocks.py`` traces the clock pin of every ``core_clk`` register
in the layout netlist to its root-level gate (the clock gate wrapper's cell
nearest the trunk; a leaf gate that synthesis inferred is not one) and counts
the edges at that pin in the idle window of the power run. Only the registers
below the always-on gate may see an edge. The check fails when any other
register is clocked, when no register is behind a gate that closes, or when
the always-on registers see no edge, since the window would then show
nothing. The table of registers, clocked registers and edges by root-level
gate goes to ``build/checks/power/idle_clocks.txt``.

``check-gates`` runs the RTL in ``checks/checks_tb.sv`` with ``+check=gates``
and counts the edges of the always-on, host, run and BIST controller clocks
and of the load port's gated clock (``load_word_clk``, from
``u_core.u_load_clock_gate``). After a reset, a register write, a register
read, a state packet, a BIST run and each soft reset it waits 50 cycles and
then requires 200 cycles with no edge on the four gated clocks and an edge in
every cycle on the always-on clock. During the write, the packet and BIST it
requires that the gates serving them opened. The locked bench cannot see a
gate that stays open, so this is the test of the gates' closing.

The load gate passes the free-running load clock to the word assembly and
the FIFO write side, and its enable comes from registers on that clock. The
check therefore also judges it edge by edge. At every rising edge of the load
clock at which the capture holds a low byte and its high byte (the edge that
joins them) or a joined word (the edge that writes it to the FIFO), the gated
clock must rise at the same time, and a held-back edge fails with its time.
The check then sends ten state packets, each to a closed gate, with 0 to 9
idle load cycles before each data word, so that one gap makes the linger
count run out on the edge that takes a word's low byte. It fails unless
words were sent both to a closed gate and on that last edge of the linger,
and every STATE_DATA word must read back as sent.

The load gate must also close within 8 ``load_clk`` edges of the last word of
each packet, of a soft reset at idle and of a soft reset sent into a stream of
back-to-back words, and then pass no edge for 200 ``load_clk`` cycles. The
stream stops two words after ``load_ready`` is seen low, so words are still
in the capture stages when the port closes and are written during the stop
sequence. The 8 edges are counted from the falling edge of the last word, or
from the rise of ``load_ready`` that ends the soft reset.

The run of ``make check-gates`` on the revision B RTL of commit 7056424
(2026-12-25) passed with these counts of load gate edges:

=====================================  ================================  =====================
Activity                               Edges in the first 8 load cycles  Edges in the next 200
=====================================  ================================  =====================
last word of each of the ten packets   5                                 0
soft reset at idle                     1                                 0
soft reset during a load stream        1                                 0
=====================================  ================================  =====================

The gated side needed 158 load edges in that run and the gate passed every
one. Of the words whose low byte came with no other load activity pending,
21 found the gate closed and 2 came on the edge that ran the linger out.
Note that the gate is open while the load domain is in reset, because the
linger count is held full there. It passed 17 edges from the start of the
SOFT_RESET frame at idle until ``load_ready`` rose, and 14 from the end of
the stream (95 words) until ``load_ready`` rose.

``make check-gates-load-bad`` runs the check on two copies of
``octans_load_capture.sv`` under ``tests/cases``, each with one fault, and
passes only when both fail for their reason. With the linger count never
decremented, the gate passed 87 edges in the first idle window
(``after reset: the load gate passed 87 edges at idle``) and every window
after it. With the enable taken from the joined word, which sits behind the
gate, no word that found the gate closed was joined. The gate held back 124
of the 127 edges that the gated side needed, and the first state packet read
back as ``STATE_DATA 0x00000000``.

``make power-branches`` (``checks/power_branches.py``) splits each power run by
clock branch (the trunk, each root-level gate or tap, the load and SPI trees)
and by unit. A branch's figure is its clock cells and its registers' internal
power, and a logic cell counts in the unit of the first register that it
feeds. It is a report with no target.

Bad inputs
==========

Every check is shown to fail on a small bad input in ``tests/cases``, and
``make own-checks-bad`` passes only when each one fails for the stated
reason.

===============================  =====================================  =======================================================
Target                           Input                                  Must report
===============================  =====================================  =======================================================
``check-scan-bad``               ``scan_sce_tied.v``                    chain 2, whose first flop has its scan enable tied low
``check-scan-held-bad``          ``scan_held_toggle.sv``                a held input that changes, ``spi_cs_n`` pulsed low
``check-scan-sdf-bad``           ``scan_en_late.sdf``                   bits that differ after the capture, ``scan_en`` 15 ns late
``check-capture-unknowns-bad``   ``capture_unknown.txt``                one captured bit unknown on ``scan_small.v``, above 0
``check-capture-sram-bad``       ``capture_sram_outside.txt``,          on ``capture_sram_small.v``: a differing flop outside the
                                 ``_missing``, ``_other``,              undefined SRAM data's cone, no line of the monitors,
                                 ``_monitors``                          runs that differ in the undefined ports, 0 monitors for
                                                                        one SRAM
``check-sram-collision-bad``     ``sram_collision_tb.sv`` with port     port B's BIST clock rising 0 times in a cycle of the load
                                 B's BIST clock stopped
``check-bist-sdf-bad``           ``bist_sram_late.sdf``                 bank 0, with BIST read data 12 ns after its BIST clock
``check-capture-sdf-bad``        ``capture_fast.sdf``, generated        a load-domain stage behind a core wire made 45 ns slow
``check-unknowns-bad``           ``unknowns_unreset.sv``                ``done`` unknown, from a register that no reset clears
``check-bist-bad``               ``bist_stuck_bit.v``                   every bank, from a bank SRAM model with a stuck bit
``check-power-bad``              ``power_idle_high/``                   idle standard-cell power at 32% of full load (above 6%)
``power-reports-bad``            ``power_reports_bad/``                 bank 2 selected at idle, VDD drop 2.5% at 1.25 times load
``check-idle-clocks-bad``        the layout netlist, host gate enable   registers below the host gate clocked at idle
                                 tied high (generated)
``check-gates-bad``              ``clock_control_linger_stuck.sv``      the run gate open at idle, from sign-off's surviving
                                                                        mutant of the run gate's count
``check-gates-load-bad``         ``load_capture_linger_stuck.sv``       the load gate open at idle after reset, from a linger
                                                                        count that is never decremented
\                                ``load_capture_enable_late.sv``        a word assembly edge held back, from an enable taken
                                                                        from the joined word instead of the low byte
``check-reset-order-bad``        ``reset_control_load_hold_early.sv``   the load reset released early, from sign-off's surviving
                                                                        mutant that clears the load hold without the core reset
``check-gating-bad``             ``gating_low.v``, ``gating_tied.v``    two of five flops gated; one of five, four behind a
                                                                        gate whose enable is tied high
``check-selects-bad``            ``selects_bad.v`` and its two tables   bank 2 selected at idle, bank 6 written at half load
===============================  =====================================  =======================================================

The three scan cases with ``scan_held_toggle.sv`` and ``scan_en_late.sdf``
run on ``scan_small.v``, four chains of two flops with ``scan_en`` through one
buffer. ``check-bist-sdf-bad`` annotates ``bist_sram_late.sdf`` over the
layout's typical SDF, so the bad run differs from ``check-bist-sdf-typ`` in the
read delay of one SRAM only. The delay is on ``A_BIST_CLK``, the clock of the
BIST reads. A delay on ``A_CLK`` is never seen by the BIST and was shown not
to fail the check.

``checks/capture_bad_sdf.py`` copies the layout's fast SDF to
``build/checks/bad/capture_fast.sdf`` and sets the last wire into each of the
five first stages of ``u_core.u_load_fifo.u_read_pointer_sync``, a crossing
from the core flops ``read_gray`` into the load domain, to 45 ns, longer than
the test clock. Those wires carry no scan data, so the shift and every timing
check still pass, and a stage captures the bit that its source held before
the last shift. The compare must name one of those stages. Whether a pattern
shows the stale bit depends on what the pattern loads, so the target runs the
patterns of seeds 1 to 6 in turn and stops at the first that catches it. It
fails if none does. On the release 1.0 layout seed 1 caught it. On the
release 1.1 layout seed 1 missed it and seed 2 caught it, with ``stage[1]``.
On the release 2.2 layout, with the SRAM monitor of the capture runs
leaving bits out, seed 1 caught it (run by hand on the record build after
the second release run).
The check itself runs one pattern (seed 1), so a real fault of this kind is
found only where that pattern exercises it.

Layout reports
==============

Four more targets read the routed layout and its sign-off run. They live in
``scripts/reports.mk`` and take no flow step as a prerequisite, so you run
them after ``make gds`` and ``make signoff``. The pad and SRAM windows of the
kit's DRC, in the ``Makefile``, read the streamed GDS in the same way. A missing file, a line that
cannot be parsed or a report cut short fails each of them.

No picture, report or check of the layout takes a flow step as a
prerequisite: each reads the layout already built, with any ``THREADS``, and
fails on a missing file, naming the target that builds it. Only the stages
and the targets that run them (``gds``, ``signoff``, ``handoff``, ``ci-flow``)
build. The thread count is part of every stage's key, so the first stage built
in an empty folder records it in ``build/flow/layout_threads.txt``, and a stage
given another count stops with a message that names the count of the built
layout (``scripts/layout_threads.py``). ``make layout-threads-bad`` shows a
stage stop on a record of 4 threads with ``THREADS=2``, and on a record that
holds no count.

================================  ==================================================  ==========================================
Target                            Measures                                            Reads
================================  ==================================================  ==========================================
``worst-paths``                   ten worst setup and hold paths by class             sign-off's ``timing/MODE/CORNER/``
``check-utilization-routed``      cells and SRAMs over the core less the keep-out     ``build/flow/final.def``
``check-keepout``                 no shape in the keep-out on any layer               ``build/flow/octans.gds``, the DEF's rows
``check-spares``                  spare cell groups, their ties and their reach       ``build/flow/final.def``
``check-drc-windows``             the kit's DRC decks round the pads                  ``build/flow/octans.gds``
``check-drc-macros``              the same decks round each SRAM (not in              ``build/flow/octans.gds``
                                  ``make signoff``)
``reports-bad``                   each of the four on its bad input, and the spare    ``tests/cases``
                                  flops left out of the placed checks
``check-drc-windows-bad``         the pad window check on a TopVia2 array over a      ``tests/cases/drc_pad_vias.py``
                                  vdd pad's own cuts
================================  ==================================================  ==========================================

Worst paths by class
--------------------

``scripts/path_classes.py`` reads ``sta.tsv``, ``setup.rpt`` and
``hold.rpt`` of every mode (func, bist, shift) and corner of a sign-off run,
which you name with ``SIGNOFF_OUT=...`` (by default ``build/signoff-full``).
It writes ``build/worst_paths.rst`` with a table per mode and corner. The
rows are the worst path to each endpoint, as the timer lists them in
``sta.tsv``. Setup includes recovery and output setup, and hold includes
removal and output hold, as in sign-off's own figures. Each path is put in the
first class that fits:

===============  ==================================================================
Class            Path
===============  ==================================================================
ports            starts or ends at a port
crossings        launch and capture clocks differ, ends in a synchronizer, or is
                 covered by a ``set_max_delay`` of the constraints as read
reset            recovery or removal check
scan             ends at a scan data input (SCD) or a lock-up latch
membership read  starts at a membership SRAM output
bank read        starts at a bank SRAM output
SRAM inputs      ends at an SRAM pin
accept loop      starts or ends in ``u_sequencer``, ``u_adder_tree`` or ``u_accept``
forwarding       starts or ends at a lane's ``bypass_*``, ``commit_match_*``, S7 or
                 S8 register
lane pipeline    other lane registers
BIST             ``u_bist`` registers
other            none of the above
===============  ==================================================================

A second table gives the worst slack of each class and what limits it: the
data delay and its number of stages, the largest single delay, the input delay
of a port and the clock skew. These figures come from the full path in the
report, which holds only five paths per path group, so a class whose worst
path is not among them shows its slack and endpoint alone. The script also
fails when the worst slack of a report differs from that of ``sta.tsv``,
because the two files then come from different runs.

Routed utilization
------------------

``check_floorplan.py --routed`` measures the routed DEF against the target of
52% of the core less the 250 um keep-out, within 0.5 percentage points. The
core is the bounding box of the rows, which stop short of the keep-out. Cells
count when their LEF class is ``CORE`` (logic, buffers, the clock tree and tie
cells) or ``CORE ANTENNACELL``. Fillers (``CORE SPACER``), well taps and end
caps, which the kit does not use, pads, corner cells, pad fillers and bond
pads do not count, because they fill space rather than use it. The SRAMs
(``BLOCK``) count with their full LEF area. The check prints every figure,
and sign-off's own utilization when a ``report.json`` is at hand. Sign-off
counts the same cells but divides by the whole core box.

On the layout of release 1.0 (``runs/release_1_0.rst``) and, for
comparison, on the layout of the earlier 2,640 um die:

===========================================  ==============  ==============
Figure                                       2,640 um die    Release 1.0
===========================================  ==============  ==============
cells                                        746,800 um2     748,558 um2
SRAMs, 11 instances                          1,220,440 um2   1,220,440 um2
core box                                     1920.96 x       1962.72 x
                                             1924.02 um      1961.82 um
core less the keep-out                       3,633,465 um2   3,788,003 um2
utilization over the core less the keep-out  54.14%          51.98%
sign-off's utilization over the core box     53.23%          51.14%
===========================================  ==============  ==============

The earlier layout failed the check, by 1.64 points over the upper limit of
52.5%, and the release layout passes it.

Keep-out
--------

``scripts/check_keepout.py`` runs in the Python that has the ``klayout``
module (``PYTHON_EXE``). It takes the core from the rows of the routed DEF and
the keep-out as the 250 um square (``keepout_size`` in ``flow/settings.tcl``)
in its south-east corner, and prints both. The keep-out lies inside the core,
so no shape of any layer, fill included, may reach into it. The one exception
is a die outline box on 189/0, 189/4 or 39/4 that covers the whole die. A
shape that only abuts the keep-out is not counted. The check fails on every
other shape and prints the count of each layer and datatype. It also fails
when no placement blockage of the DEF matches the keep-out, since the fill
step takes its keep-out from that blockage.

On the release layout (``build/flow/octans.gds``) the keep-out is empty but for
the die outline on 39/4 and 189/4, and the check takes about 3 s.

Pad windows of the kit's DRC
----------------------------

Sign-off's DRC takes the kit's pads and SRAMs as black boxes: it compares
their pins and checks spacing and shorts to their metal (``signoff help
decks``, Macros and pads). A shape of the layout that lies inside a pad cell
and meets the cell's own shapes is judged by no sign-off rule.
``scripts/drc_windows.py`` judges it. It runs in the Python that has the
``klayout`` module, finds the die box and the kit's I/O cells
(``sg13g2_IOPad*``) in the GDS, and tiles the band from each die edge to 60 um
past the pads' inner edge (pads, bond pads, seal ring, supply ring and pad
stubs) into judged areas of at most 420 um along the edge. Each window is its
judged area and a 5 um border, widened until it cuts no pad or bond pad (the
pad rules must see a whole pad), cut out of the streamed GDS
(``build/flow/octans.gds``, fill included) with KLayout's clip. The kit's
``run_drc.py`` runs on each window in flat mode with the main deck and the
extra rules (``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc``), without the
density rules, which need the whole die and which sign-off checks. Three
windows run side by side with four parts each.

Every marker that reaches a judged area counts, except:

- a marker that lies wholly in a window's border, where the cut leaves
  pieces of shapes; the next window judges that place;
- ``Seal.n``, the closure of the seal ring's Passiv ring, which every window
  cuts and sign-off judges on the whole die;
- ``Pad.fR_*``, ``Pad.kR`` and ``Pad.d1R`` within 12 um of a bond pad: the
  kit's bond pad against its I/O cell (sign-off notes ``Pad.fR`` likewise) and
  the TopVia2 cuts that the kit's bond pad cell holds under its own opening;
- ``metal1_pin_Offgrid`` wholly inside one of the kit's SRAMs: the kit's
  layout of the single-port SRAM has 256 Metal1 pin shapes off the 5 nm grid,
  and the layout draws no Metal1 pin of its own. The band reaches into the
  west and east membership SRAMs, where the first full run counted 56 such
  markers.

Those are printed as noted, by rule, and the counted markers by rule with
four places each. A window whose run does not finish in 30 minutes, whose log
lacks a finished table of the main deck or the finished extra rules, or that
leaves no merged results file fails the check, as does a GDS without pads.
The report is ``build/drc_windows/drc_windows.txt``. ``make signoff`` and
``make release`` run it among the layout checks.

``make check-drc-windows-bad`` (in CI) writes a small layout with one of the
kit's vdd pads, read from the platform's GDS, and a 7 by 33 TopVia2 array
over its rail as the grid step drew it up to release 2.2, and runs the check
on the two windows that meet the array; it must fail on ``TV2.a`` and
``TV2.b``. ``make check-drc-macros`` runs the same decks on a window 20 um
round each SRAM instead (eleven windows, 53 minutes at two windows of three
threads on release 2.3) and is not part of ``make signoff``.

Spare cells
-----------

The base layout carries groups of spare cells for later metal-only changes.
Every spare instance is named ``spare_NNN_KIND`` or ``spare_NNN_KIND_K``,
where ``NNN`` is the three-digit group number, and no other instance name
starts with ``spare_``. ``checks/spare_cells.py`` reads the routed DEF and the
kit's standard cell LEF, sorts the spares into groups by name and writes
``build/spare_cells.rpt``, with the count of each kind in each group, the
group's mean position and the totals.

Every group must hold at least one cell of each kind below, of the master
given. Groups in the host area may hold more. You can change the set with
``--kinds KIND=MASTER ...``, and a kind that is not in the set fails.

=========  ======================
Kind       Master
=========  ======================
``flop``   ``sg13g2_sdfrbpq_1``
``nand2``  ``sg13g2_nand2_1``
``nor2``   ``sg13g2_nor2_1``
``a21oi``  ``sg13g2_a21oi_1``
``mux2``   ``sg13g2_mux2_1``
``inv``    ``sg13g2_inv_1``
``tiehi``  ``sg13g2_tiehi``
``tielo``  ``sg13g2_tielo``
=========  ======================

The flow places the spares as FIRM after global placement, which the DEF
writes as ``FIXED``. A spare that is ``PLACED`` or unplaced fails, because a
later step may move it. Every input of a spare gate or flop must be on a net
driven by a tie cell of its own group, and the flop's ``RESET_B`` must be tied
high and its other inputs low. A tie net may have at most 8 loads, the kit's
fanout limit, and none outside the spare cells. Outputs must be left open,
with no net or a net that reaches no other pin.

For each kind, the check takes every standard cell that is not a spare, a
filler, a pad or an SRAM, and measures the distance from its centre to the
centre of the nearest spare of that kind. The largest of these distances
must not exceed 110 um (``SPARE_MAX_DISTANCE``), the figure that the Octans
design specification (Spare cells) derives. The report gives, for each kind,
the farthest cell, its distance and nearest spare, and how many cells lie
beyond the figure. The cells are
sorted into 100 um squares, and each square is compared only with the spares
that can be nearest to some point in it.

After an ECO you list the spares that it connected in a file, one name a
line, and pass it with ``make check-spares SPARE_USED=FILE``. Those spares are
reported as used and left out of the tie checks and the distance figures,
and every other spare must still be tied. A name in the list that is not a
spare of the layout fails.

The check fails when no spare is found. It stops with exit code 2 on a
missing file, a line that it cannot parse, or a section that holds another
number of components or nets than it declares.

The routed layout of release 1.2 has no spares, and ``make check-spares``
fails on it with ``no spare cells``. The routed layout of release 1.3 passes
with 175 groups, and its farthest cell lies 106.2 um from a spare NAND
(``runs/spare_cells_1_3.rst`` gives the trials before it).
Revision B's groups also keep off the wires of the worst register paths at
placement and cover each signal pad's core pin (``runs/revision_b_layout.rst``).

``make spare-map`` draws the groups over the cells into
``build/spare_map.png``, and with ``SPARE_USED`` it marks the groups that an
ECO used and draws the nets that it rerouted.

Spare flops in the placed checks
--------------------------------

A spare flop is a scan flop with every input tied, so it is on no chain, does
not see ``scan_en`` and has no clock. ``check-floorplan`` and
``check-constraints`` therefore leave out exactly the instances named
``spare_*``, a pattern defined once in each script, and print how many they
left out.

``check-floorplan`` requires every other scan flop to be stitched and reached
by ``scan_en``, and names the first five that are not. ``check-constraints``
drops the items of ``check_setup`` whose instance matches the pattern, and
every other unclocked pin or unconstrained endpoint still fails. The timer
takes the tied inputs as constants, so a spare flop shows only as an
unclocked ``CLK`` pin. The check also fails a section that lists another
number of items than its heading counts, so that a report written without
``-verbose`` cannot pass. On the placed layout of release 1.3 the two checks
leave out 175 flops and 175 ``CLK`` pins and pass. On the first placed stage
with spares, without the exclusion, both failed on exactly the spare flops.
``checks/scan_chains.py`` leaves the spare flops out of its count of flops
that must be on a chain in the same way, except those that an ECO lists as
used (see Chains of an ECO layout).

Base digest
-----------

From release 1.3 the masks of the base layers are made once, and every later
release changes only metal and vias. ``scripts/base_digest.py`` writes a
digest of a layout: every placed cell of the DEF with its master, place and
orientation, fill included, hashed as a whole, by master count and by 200 um
tile, and each front-end layer of the GDS below Metal1 (Activ, GatPoly, Cont,
pSD, NWell, ThickGateOx, SalBlock, their fill and the marker layers), flattened
from the top cell, merged and hashed, also by tile. The hash follows the
masks, so another hierarchy or other cell names give the same digest. Metal,
via, TopMetal and their fill are left out.

``eco/base_2_2.digest`` is the digest of the release 2.2 layout (revision B
with the soft reset's drain), written by ``make base-digest``.
``eco/base_2_1.digest`` is that of release 2.1's record run,
``eco/base_2_0.digest`` that of release 2.0, and ``eco/base_1_3.digest``
that of release 1.3, which releases 1.4 and 1.5 checked ECO 1 against. ``make
base-digest-check`` compares a rebuilt layout with the release 2.2 digest and
names the layers, masters and tiles that differ. ``make signoff`` runs it on
the built layout, and a later metal ECO runs it on its start and on its own
DEF and GDS. A missing required layer, a DEF without components or an
unreadable digest line fails. ``make base-digest-bad-cases`` (in CI) and
``make base-digest-bad`` (on a built layout) show a moved cell and a missing
fill tile caught.


Bad inputs of the layout reports
--------------------------------

========================================  ===================================  ==============================================
Target                                    Input                                Must report
========================================  ===================================  ==============================================
``worst-paths-bad``                       ``worst_paths_cut/``                 a setup report cut short in its second path
``check-utilization-routed-bad``          ``utilization_routed_bad.def``       51.00%, outside 52 +/- 0.5%
``check-keepout-bad``                     ``keepout_bad.gds`` and ``.def``     one shape each on 8/0 and 10/22
``check-spares-bad``                      ``spares_bad.def``                   group 002 without ``mux2``, a ``PLACED``
                                                                               spare, an open input, an input on logic,
                                                                               a tie net of 9 loads, a cell 150 um from
                                                                               the nearest spare flop, 16 faults
\                                         the same, ``spares_bad_used.txt``    14 faults, the spare on logic used
\                                         ``floorplan_bad.def``                no spare cells
``check-spare-exclusions-bad``            ``spare_exclusions.def``,            only the unstitched ``lost`` flop beside a
                                          ``_chains.txt``                      spare flop, 5 scan flops of which 4 are
                                                                               reached by ``scan_en``
\                                         ``spare_exclusions_setup.rpt``       only the unclocked ``halt`` flop beside a
                                                                               spare flop, 4 faults
\                                         ``spare_exclusions_short.rpt``       a section that counts 2 items and lists 1
========================================  ===================================  ==============================================

The inputs are generated by ``worst_paths_cut.sh`` (from a sign-off run),
``utilization_routed_bad.py`` and ``keepout_bad.py`` beside them, and the
spare cases are written by hand. The
utilization case is 51.0%, inside the placed check's 2 points, and its
fillers would bring it to 52.0% if they were counted.
