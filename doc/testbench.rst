=================
Octans testbench
=================

The top-level testbench ``octans_tb`` (``tb/octans_tb.sv``) instantiates the
chip ``octans`` once, as ``dut``, and drives nothing but its ports. It was
written from the Octans design specification and the Octans interface
specification, and every expected result of an annealing run comes from the
reference model (``model/octans_model.py``) through case files. Each run
prints its progress, ends with ``BENCH PASS`` only when every check passed,
and stops itself with ``BENCH FAIL`` at a watchdog of 5 ms of simulated time.

Stimulus
========

===========  ===========================================================================
Port group   How the testbench drives it
===========  ===========================================================================
core_clk     period from ``+period_ns`` (8.695 ns by default)
load_clk     20 ns, free running, started 3.3 ns after time zero so that its phase
             to ``core_clk`` drifts through every value
load inputs  one word a ``load_clk`` cycle, bits 7:0 for the rising edge and bits 15:8
             with ``load_last`` for the falling edge, changed at a random time between
             1.0 and 4.5 ns after each edge, random data while ``load_valid`` is low
load_ready   taken 0.5 ns before each rising edge, as a controller sees it at that
             edge. Once it is seen low, the controller finishes
             the word in progress and sends at most two more words, which is the most
             that the specification allows.
SPI          mode 0 at 25 MHz, ``spi_mosi`` changed 8 ns after each falling edge,
             ``spi_miso`` sampled at the rising edge, ``spi_cs_n`` high for the 100 ns
             minimum between frames and 5 ns after the last falling edge by default
rst_n        asserted for the 200 ns minimum, first frame 200 ns after release
scan_in      random in every core cycle, with ``test_mode`` and ``scan_en`` at 0
===========  ===========================================================================

Each run begins by giving every reset net a falling edge, because an
asynchronous clear acts only on an edge in simulation. The testbench pulses
``spi_cs_n`` low for 1 ns and holds ``rst_n`` high for about 300 ns, so that
the reset synchronizers and any soft reset hold left by a random start state
release, and then asserts ``rst_n``. Outputs are judged from 60 ns after that
edge. Without this, a random start whose synchronizer outputs are already low
leaves flops uncleared, and the first load words after reset are lost.

A write frame carries 40 clocks and a read frame 48. Bits after the 40th
repeat the byte 0x85, which would read as a write of SEED if the chip lost
count of a frame. After a SOFT_RESET command the next frame waits 1 us, and
the load controller drops its queue, waits until it sees ``load_ready`` low
and restarts the packet when ``load_ready`` rises. While ``rst_n`` is low the
controller sends random valid words, which the chip must ignore.

The soft_reset run breaks two rules on purpose. It starts frames 100 ns after
a SOFT_RESET frame instead of 1 us, and it clocks the command byte of a read,
or a whole write, at 1 GHz. At 25 MHz the earliest request after a SOFT_RESET
frame reaches the core about 420 ns after its 40th rising edge, which can be
after the core is released, so no request could be placed inside the reset.
The frame logic works at any rate in a simulation without delays.

The soft_reset run takes the times of the ``load_ready`` edges from its own
edge log, which copies ``$realtime`` into a variable before it is stored,
because Verilator truncates ``$realtime`` to whole nanoseconds inside an
assignment pattern. The time in ``ready_fell_at`` is not used there. In the
pass logs before this change it was 100 ns later than the fall that the edge
log shows, with no edge between the two, so every pass counted the words sent
after the fall as sent before it and judged none of them.

Runs
====

Each run is selected with ``+test=NAME``. Every run starts with a chip reset.
A case run loads ``NAME.load.hex``, polls STATUS until the loader is idle with
its FIFO empty, applies ``NAME.regs.hex``, writes START, waits for the
``done`` pin and then reads and compares every line of ``NAME.expect.hex``
(CANDIDATES, ACCEPTS, SIGNATURE, POSITION, the 16 STATE_DATA words and each
loaded constraint word).

============  ===============================================================================
Run           Checks
============  ===============================================================================
workload      Full load (eight banks, every candidate accepted). CANDIDATES equals
              RUN_CYCLES, and RUN_CYCLES lies within 36 cycles below the core cycles that
              the testbench counts from the 40th edge of the START frame to the ``done``
              pin. STATUS, ``done`` and ``irq`` after the run, and ``irq`` falling on
              CLEAR_IRQ. Then, after a reset, the same problem with banks 0 to 3
              (``half_load``), with the same throughput checks.
idle          Loads the workload problem and never starts. Registers and every expected
              value are read, the chip idles for 40 us with ``load_ready`` high and ``done``
              and ``irq`` low, and everything is read again unchanged.
collisions    16 variables on two indexes a bank, so that candidates meet at every pipeline
              distance from 1 to 8, with accepts and rejects mixed and non-members whose
              index field matches. Then, after a reset each, the greedy case (zero mantissa)
              and ``s7_forward``, the counterexample that the pipeline model gives without
              the S7 replacement.
extremes      The penalty difference at ``a = -2048`` and excesses at the load limit (the
              Octans plan review, finding 4). Then, after a reset, ``bench_full``: 512
              variables with indexes that reach bit 7, three sweeps with accepts and rejects.
two_jobs      Eight banks, then four banks with a loaded state and memberships left in the
              disabled banks, without a reset between. The disabled banks' words must be
              unchanged.
halt          HALT about 1,000 cycles after START and again in the next frame. CANDIDATES
              must match the cycles between the two commands, ``done`` must follow HALT
              within 36 cycles, and SIGNATURE, ACCEPTS, POSITION, the constraint words and
              the state must match the model's table for that candidate count. HALT while
              halted changes nothing. Then the case is reloaded and run to the end.
resets        Random traffic before the first reset. ``rst_n`` in mid-run at 200 ns, with the
              first frame 200 ns after release and the first load word in the cycle after
              ``load_ready`` rises. SOFT_RESET in mid-run, with the first frame 1 us
              later: no ``done``, counters and registers cleared. SOFT_RESET and ``rst_n``
              each during a load transfer at eight phases against both clocks, each followed
              by a short packet that must land intact with no PACKET_ERROR. Write frames cut
              at 1 to 39 clocks and a read cut at 30 clocks during a load transfer write
              nothing. All three resets together in mid-run. Each reset ends with a full
              case run.
load_port     Bad headers (unknown type, ``load_last`` on a header), half-valid words between
              the words of a case, a membership record cut short and a constraint word cut in
              half. PACKET_ERROR is set and cleared by CLEAR_IRQ, the cut words are not
              written, and the case still runs to the model's result. Then START between two
              packets of a stream that resumes as soon as START has acted, so that
              ``load_ready`` falls in mid-packet with overrun words in flight. The run must
              match the model and every streamed word must land.
spi           Every register, with masks, unlisted addresses reading 0 and read-only
              registers ignoring writes. Writes whose ``spi_cs_n`` rises 0.1 ns after the
              last falling edge, back to back. Frames of 48, 136 and 39 clocks. START refused
              for ``n`` of 15 and 513 and inside a packet. Refused writes, readout, START,
              CLEAR_STATE and BIST_START during a run, then HALT and START together, with the
              halt compared with the model's table. Pointer wrap of STATE_DATA and of
              CONSTRAINT_DATA from index 255 to the next bank. Then every word of bank 5
              read while one-word load packets rewrite that same word every 60 ns: each
              read must return a whole old or new word.
bist          BIST_RESULT 0 after reset, BIST_BUSY during BIST, START refused during
              BIST, BIST_RESULT finished and passed, 5,120 to 5,736 core cycles from the
              command to ``irq``, ``irq`` and CLEAR_IRQ, every bank left at zero by the
              last March element, BIST_START refused during a run, then a case reloaded
              and run. Then a second BIST with a stuck data bit in the membership SRAM
              that ``+membership_fault`` names (see below). BIST_RESULT must show
              finished, not passed and exactly that SRAM's fail flag, before and after
              CLEAR_IRQ, and ``irq`` must rise. Then 16 more BIST passes, each with a
              stuck bit in one compare group of all three membership SRAMs: each must
              flag all three.
soft_reset    A SOFT_RESET frame against an unbroken load stream, 40 times, with the 40th
              rising ``spi_sclk`` edge moved in 0.5 ns steps over one ``load_clk``
              period and spread over the ``core_clk`` period. The stream is queued as
              the SOFT_RESET frame starts, so that ``load_valid`` is high across the
              fall of ``load_ready`` in every pass. Every ``load_ready`` edge of the
              pass is logged: none may come before the 40th edge, exactly one (a fall)
              within the next 200 ns, and the next one is the rise, at least 16 core
              cycles and 16 ``load_clk`` cycles later and within 1 us and one load
              cycle of the 40th edge. The
              fall and rise times come from this log. No
              constraint word may be written from a word sent after ``load_ready`` fell
              (at most the word in progress and two more), and every pass must have
              at least one such constraint word to judge. A packet sent in the first cycle after
              ``load_ready`` rises must land, with STATUS idle and no PACKET_ERROR.
              Then SPI accesses inside a soft reset: a read returns 0, a write leaves
              SEED at 0, each sets ACCESS_DROPPED, which survives two more soft resets
              and is cleared by CLEAR_IRQ. The first read and write 1 us after a
              SOFT_RESET frame are performed. At 25 MHz, a write sent 100 ns after the
              frame is performed, and a read sent then either returns ID or returns 0
              with ACCESS_DROPPED set. Then constraint packets held in the FIFO across
              a SOFT_RESET: one sent 2 us into BIST, one taken right after START of a
              32-variable run over eight banks, a complete packet followed by a cut one
              behind a run, and one behind the drain at the end of a schedule, with the
              SOFT_RESET placed two cycles after the last candidate. STATUS must read
              0x30 or 0x21 before the command. After it every complete packet must be
              loaded with STATUS idle, the cut packet's target must keep its old word
              until the packet is sent again, and ``done`` must stay low.
random_start  Every register and memory starts from random values
              (``+verilator+rand+reset+2 +verilator+seed+7``), and ``rst_n`` is held
              for the 200 ns minimum. ``load_ready`` must rise no earlier than the second
              rising ``load_clk`` edge after release and within 10 load cycles, the first
              frame 200 ns after release must read STATUS as 0x40, and ID, every
              register and BIST_RESULT must read their reset values with ``done`` and
              ``irq`` low. Then a second chip reset with valid words sent up to the
              second rising ``load_clk`` edge after release, none of which may be taken,
              a SOFT_RESET during a load transfer, a short packet after each that must
              land, and the ``bench_smoke`` case run to the model's result.
============  ===============================================================================

Checks in every run
-------------------

Once the first reset has acted, the testbench checks the following at every
cycle:

* ``done``, ``irq`` and ``load_ready`` are known, and all three are 0 while
  ``rst_n`` is low.
* ``scan_out`` is 0.
* ``spi_miso`` is 0 outside a frame and outside the 32 data bits of a read.
* ``load_ready`` stays low from 16 core cycles and four load cycles after
  START until five load cycles before ``done`` rises.
* No bank SRAM reads on one port the word that its other port writes at the
  same edge. The bank SRAM model reports this itself (see Bank SRAM model).

Note that Verilator has two states, so the check for unknown values can only
fail in a four-state simulator. In the gate-level runs from random start
states a stuck output is still caught, because its value is compared.

Case files
==========

The case files are in ``tests/cases`` and are read with ``$readmemh``. The
model's cases (workload, half_load, idle, collisions, extremes, s7_forward,
two_jobs_1, two_jobs_2, greedy, halt) are written by ``model/make_cases.py``, whose header
gives the formats. ``halt.halt.hex`` holds a block of expected values for each
candidate count from 1 to 2,047. The testbench's own cases, ``bench_smoke``
(16 variables, for a quick check) and ``bench_full`` (512 variables), are
written by ``tb/make_bench_cases.py`` with the reference model. Run it again
after a change of the model.

Running
=======

You run every test from the repository root with::

   make -f tb/bench.mk sim

The fragment builds ``build/bench/obj/octans_tb`` with ``verilator --binary
--timing``, then runs each test with ``+test=NAME`` and ``+period_ns=8.695``
last, and prints each run's time and verdict. Logs are written to
``build/bench/NAME.log``. To run one test, use ``make -f tb/bench.mk sim-run
TEST=spi``, or call the binary directly::

   build/bench/obj/octans_tb +test=halt +period_ns=8.695

A run passes only when its last line is ``BENCH PASS`` and its log holds no
``%Error`` and no ``BENCH FAIL``, as in sign-off, so an error that the bank
SRAM model reports fails the run in ``make sim`` as well.
``make bench-collision-bad`` shows the bank model's collision check failing
(see Bank SRAM model), and ``make sim-eco1`` runs every test on the patched
copy of the ECO 1 level (see ECO 1 bench patch).

``+cases=FOLDER`` reads the case files from another folder, and
``+test=smoke`` runs ``bench_smoke`` alone. The random_start run needs
``+verilator+rand+reset+2 +verilator+seed+7`` as well, and the bist run
needs ``+membership_fault=g_membership[1]``. ``make sim`` adds both. The build uses small functional models of the kit's pad, inverter,
multiplexer and clock gate cells (``tb/kit_cells.v``) and the bench models
of both SRAMs below. The sign-off bench check builds its own cell models, so
``tb/kit_cells.v`` must not be listed among the bench files in
``design.json``.

Bank SRAM model
===============

The bench model of the bank SRAM (``tb/bank_sram_model.v``, for
RM_IHPSG13_2P_256x32_c2_bm_bist) is written from the port list and the read
and write behaviour in the IHP SG13G2 SRAM datasheet, and the sign-off
configuration names it as the macro's model for both levels, so the sign-off
bench, coverage, mutant and gate-level runs use it too. It behaves as the
kit's functional model (one-cycle read, bit mask, write-through on a port
that reads and writes, the BIST ports selected by ``A_BIST_EN`` and
``B_BIST_EN``). Both ports are served from one ``always`` block, so that a
read and a write at a shared edge are seen together whether the two clocks
rise in the same evaluation step or not.

Collision check
---------------

A collision is a read on one port of the word that the other port writes at
the same clock edge. The datasheet gives the two ports no conflict handling,
so the word read is not defined, and the kit's model returns the old word
there. The bench's model returns a random word and reports the collision
with ``$error``, naming the instance, the port that reads and the address.
The error stops the run and fails it in ``make sim`` and in sign-off.

The design never makes a collision. A lane keeps port A deselected while its
S2 and S8 candidates share an index and takes the S8 word instead (the
bypass), the loader never reads and writes one bank in the same cycle, and
the BIST either reads or writes. The bank wrapper (``octans_bank_ram.sv``)
asserts the same rule in function mode, but sign-off's mutant runs leave
assertions out. The model's report is a plain ``$error``, which those runs
keep, and it holds in BIST as well.

The check is armed 1 us into the run. A gate-level run starts from random or
all-ones state, and its pipeline can collide before the first reset, which
sign-off does not judge. Every run of the bench holds ``rst_n`` low from
about 330 ns, so the chip is in reset when the check arms. The model reads
nothing outside its own ports, because sign-off's macro check builds it
alone. A first version that read the chip's ``rst_n`` as ``octans.rst_n``
failed that check in the first record run of release 1.5 (``Can't find
definition of scope/variable: 'octans'``), and a check bound to the SRAM
from the testbench failed sign-off's design check, which refuses a bench
that reaches inside the design.

``+bank_collision_check=0`` turns the report off. No run of ``make sim`` or
of sign-off sets it. The own checks, the scan capture check included, compile
the kit's SRAM models and not the testbench, so the check is not present
there. The capture check's random pattern loads arbitrary lane state, which
may well collide, and the kit's model returns the old word for it without a
report. The power runs compile the testbench with the kit's models, so the check
is not present there either.

``make bench-collision-bad`` shows the check failing. It builds the bench in
``BENCH_DIR/collision_bad`` with ``tests/cases/lane_bypass_read.sv`` in place
of ``rtl/octans_lane.sv``. In that copy the lane of bank 7 keeps port A
selected during the bypass, as if ``bypass_s2`` were stuck at 0 in
``!bypass_s2`` (the lane finds its bank from its instance path), and the
other banks are as the RTL has them. This is the bank read enable mutant of
sign-off's draw. The build leaves the RTL assertions out, because the bank
wrapper's own assertion would otherwise stop the run first. The target runs
the collisions test and passes only when that run fails with the model's
message for ``g_bank[7]``.

In the run of ``make bench-collision-bad`` with ``BENCH_DIR`` set to
``build/h-bench/bench``, the collisions run stopped at the first bypass of
bank 7 with a commit, 88 ns after the bench logged the start of the run::

   [45111000] %Error: bank_sram_model.v:139: Assertion failed in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro:
   bank SRAM collision in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro: port A reads address 1, which port B
   writes at the same edge
   expect failure: the check failed as expected (bank SRAM collision in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro)

The collisions case needs no new stimulus for this. Its generator takes the
first seed whose run shows every collision pattern in every bank, among them
two members of one constraint issued six cycles apart with the first
accepted, which is an S2/S8 match with a commit. A probe build, not kept,
with the bypass read in all eight lanes and the report printed instead of
stopping counted these meetings in the collisions case:

========  ====  ====  ====  ====  ====  ====  ====  ====
Bank      0     1     2     3     4     5     6     7
========  ====  ====  ====  ====  ====  ====  ====  ====
Meetings  75    39    25    43    17    48    36    49
========  ====  ====  ====  ====  ====  ====  ====  ====

The same probe ended every run that it made (collisions, workload and halt)
with ``BENCH PASS``, which shows that the read is invisible at the ports.

Membership SRAM model
=====================

The bench model of the membership SRAM (``tb/membership_sram_model.v``, for
RM_IHPSG13_1P_512x64_c2_bm_bist) is written from the macro's port list in the
kit's Liberty and LEF views and the read and write behaviour in the IHP SG13G2
SRAM datasheet. It behaves as the kit's functional model (one-cycle read, bit
mask, write-through, the BIST port selected by ``A_BIST_EN``). The sign-off
configuration names it as the macro's model, like the bank model.

The model can make one data bit stuck on every read of one instance, or
couple two addresses, so that a write that makes a bit of the aggressor
address rise or fall writes the same bit of the victim address. The fault is
off unless ``+membership_fault=TEXT`` is given, and then only the instance
whose path contains TEXT is faulty, in its session only. The bist run uses ``g_membership[1]``
and expects the fail flag of M1 (BIST_RESULT bit 1), taking the flag number
from the brackets. The fault is armed when ``A_BIST_EN`` rises for the second
BIST session, so that the first BIST of the run passes and the case run after
it reads clean words. A session counts only after 512 BIST writes, so that
``A_BIST_EN`` toggling before the first reset of a random start state arms
nothing.

Any ``+membership_fault`` also starts a sweep in the 16 BIST sessions after
the faulty one. In session k every instance reads bit 4k + k mod 4 stuck,
alternately at 0 and 1. That bit lies in the BIST's compare group k, which
compares bits 4k to 4k + 3, so each of the 48 group comparators is the only
one of its memory to see a fault in some session.

==================================  ========  =========================================
Plusarg                             Default   Meaning
==================================  ========  =========================================
``+membership_fault=TEXT``          none      part of the faulty instance's path
``+membership_fault_bit=N``         37        the stuck data bit
``+membership_fault_value=V``       1         its value on reads (0 or 1)
``+membership_fault_session=S``     2         the BIST session that arms the fault
``+membership_fault_kind=K``        stuck     ``stuck`` or ``coupling``
``+membership_fault_aggressor=A``   5         address whose bit change triggers a coupling
``+membership_fault_victim=V``      300       address that a coupling writes
``+membership_fault_edge=E``        rise      ``rise`` or ``fall`` of the aggressor's bit
==================================  ========  =========================================

Run times
=========

The times below are the wall times that ``make sim BENCH_DIR=build/h-bench/bench``
printed with the bank model's collision check armed, on a shared machine
beside another bench build. The build, about 12 minutes there, is not
counted.

============  ===========
Run           Wall time
============  ===========
workload      0.69 s
idle          0.80 s
collisions    0.47 s
extremes      1.79 s
two_jobs      0.69 s
halt          0.40 s
resets        0.77 s
load_port     0.50 s
spi           1.02 s
bist          0.69 s
soft_reset    0.46 s
random_start  0.11 s
total         8.48 s
============  ===========

In that run every soft_reset pass saw three stream words after the fall of
``load_ready`` and judged one or two constraint words, and the fall came 87.5
to 110.5 ns after the 40th edge. In the earlier run that this table
replaces, with the comparator of the membership BIST stuck at 0, planted in a
copy of the RTL, the bist run failed with BIST_RESULT 0x00060000 (finished
and passed) where 0x00020002 was expected.

The sign-off mutant check of release 1.0 passed on this bench with three
survivors. One of them, the membership comparator's condition stuck at 0,
disables one of the 48 compare groups (bits 3:0 of the first membership
SRAM), while the single stuck bit lay in another group. With the group sweep
the bist run fails on that mutant (BIST_RESULT with group 0 faulted is
0x00020006, expected 0x00020007), and the release 1.1 sign-off caught it
(20 of 20 control mutants). Stuck bits in index, coefficient and cost fields
and eight coupling cases between two addresses were all flagged by the RTL.

The workload run prints ``FIGURE cycles 2000`` and ``FIGURE
candidates_per_cycle 1.000000`` (1,984 candidates in 1,984 RUN_CYCLES). It
also prints ``run_start_ns`` and ``run_end_ns`` for the run, and the idle run
prints ``idle_start_ns`` and ``idle_end_ns``, as power windows.

Sign-off mutants
================

Three mutants of sign-off's draw survived the bench of release 1.4 at both
levels. Each has a test, and the table gives it. From release 2.1 the load
hold mutant is drawn as mutant 13, on line 123.

======  ============================================  ============================================
Mutant  Change                                        Test
======  ============================================  ============================================
12      the load hold cleared on the first core edge  ``make check-reset-order``, shown failing
        of the release step, two core edges early     by ``make check-reset-order-bad``; up to
        (``octans_reset_control.sv``, line 105)       release 2.0 the soft_reset run's low time
                                                      of ``load_ready``
15      bit 0 of the run gate's linger count          ``make check-gates``, shown failing by
        inverted in its decrement                     ``make check-gates-bad``
        (``octans_clock_control.sv``, line 57)
27      the read enable of bank 7 left on during the  the bank model's collision check, in the
        S2/S8 bypass (``octans_lane.sv``, line 134)   collisions run and every run with a bypass,
                                                      shown failing by ``make bench-collision-bad``
======  ============================================  ============================================

Sign-off's bench, mutant and coverage checks of both levels, run side by side
with ``--only design,bench,mutants,coverage`` on the release 1.5 sources before
the record run, passed all twelve runs at each level. Of the 53 mutants listed
at each level, 49 were caught, 3 were proved equivalent and one survived, so
the bars of 26 of 30 and 14 of 20 were met with 20 of 20 in control logic.
Mutant 27 was caught in the halt run, at the first bypass of bank 7 with a
commit::

   %Error: bank_sram_model.v: Assertion failed in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro:
   bank SRAM collision in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro: port A reads address 0, which port B
   writes at the same edge

Mutant 12 was caught in the soft_reset run. It was first taken to be harmless
at the ports, but the equivalence checker found it not equivalent at
``load_ready`` (``make load-hold-proof``, see the tools guide), and a
simulation showed the cause. The mutant releases the load domain one
``load_clk`` cycle sooner, so ``load_ready`` stays low for 300 ns across each
SOFT_RESET instead of the design's 320 ns (16 ``load_clk`` cycles at the
bench's clocks). The soft_reset run now checks that low time in every pass,
and ``make bench-load-hold-bad`` shows the check failing on
``tests/cases/reset_control_load_hold_early.sv``. The 16 cycles are the
design's sequence at the bench's clocks, not a limit of the specification,
which asks only that the load domain is released after the core domain within
three ``load_clk`` cycles. Mutant 15 is the only survivor at both levels, and
line and branch coverage stayed at 99.813% and 99.366%.

From release 2.1 the soft reset drains the core before the hold, so
``load_ready`` is low for 340 ns across a soft reset at idle in the sweep (17
``load_clk`` cycles), and 320 ns with the mutant. The soft_reset run's check
of at least 16 cycles passes both, so the bench no longer sees the mutant and
sign-off counts it as a survivor (mutant 13). ``make bench-load-hold-bad``
now ends with ``the check passed a bad input`` and is kept as a listed miss,
outside CI. The mutant is not visible at the ports within the specification's
tolerances, and ``make check-reset-order`` (Octans own checks, Soft reset
order) is its test. ``make bench-hold-short-bad``, in CI, shows the low time
check failing on a copy that holds the core in reset for 4 cycles instead of
16 (``tests/cases/reset_control_hold_short.sv``), with ``load_ready low for
240.0 ns, under the 16 load_clk cycles of the sequence`` in every sweep pass.

With ``--only gatesim --out build/h-bench/so-gatesim``, every run passed on
the synthesized netlist and on the final netlist of the base, each from three
random starts and from all ones, so the armed check stayed quiet in every
gate-level run.

The record run of release 1.5 (``make signoff`` in a clean checkout of
059ed18, with the model armed by time) and its release run (``make release``
on the same build) gave the same result at both levels: bench 17 of 17,
gate-level simulation 24 of 24, macros 11 of 11, 49 of 53 mutants caught, 3
proved equivalent (10, 29 and the ``valid[2]`` mutant, numbered 105 at
``octans`` and 106 at ``octans_eco1``) and mutant 15 surviving, with 20 of 20
in control logic (``runs/release_1_5.rst``).

The linger mutant keeps the run gate open at idle. The design review
(finding R9) puts idle power with it at about 9% of full load, against the
6% target of the Octans-CPA requirements (Targets), so the mutant breaks a
target and is not harmless. The bench cannot see it, because it drives and
reads the ports alone, and a bench check of the gate's enable inside the
design would fail sign-off's design check and every gate-level run, whose
netlists are flat. The own gate check ``make check-gates`` (Octans own
checks, Clock gating) fails on exactly this mutant and is its test. It
counts the run gate's edges at idle after each kind of activity and passed
on the RTL, and ``make check-gates-bad`` ran it on
``tests/cases/clock_control_linger_stuck.sv``, which failed after every
activity with ``the run gate passed 201 edges at idle``. Sign-off's mutant
check runs the bench alone, so the mutant still counts as a survivor there.

Revision B
----------

Sign-off's early checks ran on the revision B RTL in the working tree,
uncommitted, with the locked bench (``signoff run signoff/octans.toml --only
lock,design,bench,mutants,coverage -j 5``, 2026-12-25). Every input file of
that run equals the one that commit 7056424 holds. All five checks passed:

==========  ================================================================
Check       Result
==========  ================================================================
lock        3 of 3 items
design      14 of 14 items
bench       17 of 17 items, every one of the twelve runs ``BENCH PASS``,
            1,099 s
coverage    lines 99.814% (1,073 of 1,075), branches 99.372% (633 of 637)
mutants     29 of 30 caught and 2 proved equivalent, 20 of 20 caught in
            control logic and 1 proved equivalent, 1,938 s
==========  ================================================================

The lines and branches left uncovered are those of release 1.5
(``octans_bist.sv`` lines 198 and 199, and the branches at
``octans_bank_ram.sv`` line 61, ``octans_bist.sv`` line 198,
``octans_lane.sv`` line 319 and ``octans_sequencer.sv`` line 195), so every
new line of revision B was reached.

The draw again lists 53 mutants, and 52 of them are changes of the release
1.5 record run, some under another number or line because
``octans_load_capture.sv`` and ``octans_load_fifo.sv`` grew. The FIFO write
pointer mutant (``write_binary[4]`` stuck at 1) is no longer drawn. The
IRQ_ENABLE write condition stuck at 1 (``octans_control.sv``, line 215,
mutant 100) is new, and the random_start run caught it. The verdicts are those
of release 1.5: mutants 10, 29 and 105 (the ``valid[2]`` mutant) were proved
equivalent, and mutant 15, the run gate's linger, is the only survivor:

.. code-block:: text

   survivor 15 (all): rtl/octans_clock_control.sv:57: u_core.u_clock_control.run_count[0] inverted in
   'run_count - COUNT_BITS'(run_count != '0)', in the logic of u_core.u_clock_control.run_count

Sign-off's proof of mutant 15 ended ``Networks are not equivalent``, and the
mutant breaks the idle power target as before, so it is not harmless.
``make check-gates`` on the revision B RTL passed, and ``make check-gates-bad``
failed on ``tests/cases/clock_control_linger_stuck.sv`` after every activity
with ``the run gate passed 201 edges at idle``. That check stays its test.

The bad copies of the three units in the table above
(``lane_bypass_read.sv``, ``reset_control_load_hold_early.sv`` and
``clock_control_linger_stuck.sv``) were compared with the revision B RTL.
Revision B did not change ``octans_lane.sv``, ``octans_reset_control.sv`` or
``octans_clock_control.sv``, and each copy differs from its unit only in its
fault, with a title line that names the fault in two of them. On the
revision B RTL of release 2.0, ``make bench-collision-bad`` stopped at the
same bypass as before and ``make bench-load-hold-bad`` failed in the first
sweep pass (release 2.1 remakes the reset control's copies from its new
sequencer, and the second no longer fails)::

   [45111000] %Error: bank_sram_model.v:142: Assertion failed in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro:
   bank SRAM collision in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro: port A reads address 1, which port B
   writes at the same edge
   5.293 us  soft_reset: FAIL sweep pass 0: load_ready low for 300.0 ns, under the 16 load_clk cycles of the sequence

No mutant of the draw lies in the load gate's enable or linger count
(``octans_load_capture.sv``), in the gated write side of
``octans_load_fifo.sv``, in the test enables of the root gates or in the BIST
clock gates at the clock hub. Of the ECO 1 change, only the IRQ_ENABLE write
condition was drawn. The load gate's linger is as hidden from the bench
as the run gate's, because a count that never runs out only keeps the gate
open. The locked bench, built with ``tests/cases/load_capture_linger_stuck.sv``
in place of ``octans_load_capture.sv`` (``make -f tb/bench.mk sim`` with
``BENCH_RTL`` set to that list), passed all twelve runs in 8.78 s.
``make check-gates`` judges the load gate as well (Octans own checks, Idle
clocks) and is the test of that fault. ``make check-gates-load-bad`` shows it
failing on the same copy and on one whose enable opens the gate too late for
a word.

ECO 1 bench patch
=================

From release 1.4 the testbench of the ``octans_eco1`` level is the locked
bench with ``eco/eco1/bench.patch`` applied, which ``make eco1-source``
writes to ``build/eco1/source/tb/``. Sign-off allows twelve runs and the bench
has twelve, so the patch adds checks to four runs and no run. The checks
follow the interface specification (IRQ_ENABLE and the interrupt text of
Commands and status), and ``irq`` is judged at the pin within the bound that
the specification gives for the status pins: the access, three ``load_clk``
cycles and the 11 ns output delay, about 210 ns.

==============  ====================================================================
Run             Added checks
==============  ====================================================================
``load_port``   IRQ_ENABLE writes of 3, 7 and 4 read back; a rejected packet with
                bit 2 clear leaves ``irq`` low; with a packet error pending,
                writing 7, 3 and 4 raises, lowers and raises ``irq``; a run
                started and halted with the error pending keeps it high; with
                both sources pending the enables 2, 1, 0, 4 and 7 give the
                expected level at the pin; CLEAR_IRQ lowers ``irq`` and clears
                STATUS; a rejected packet with bit 2 set raises ``irq``
``resets``      with 7 written and a packet error pending, IRQ_ENABLE reads 0
                after ``rst_n``, STATUS is idle and a write of 4 leaves ``irq`` low
``soft_reset``  the same after SOFT_RESET
``spi``         the IRQ_ENABLE read-back is compared over bits 2 to 0
==============  ====================================================================

The last change alters an expected value of the locked bench, whose
IRQ_ENABLE check masked two bits, because bit 2 now reads back. Every other
locked check stays as it is. On the RTL of release 1.3 the patched bench
fails, as it must (``load_port``: 12 failures, among them ``IRQ_ENABLE
written 7 is 0x00000003, expected 0x00000007``).

The rise of ``irq`` after a rejected packet is bounded only through the
STATUS polling that finds the error, because the interface gives no latency
for the loader to reject a packet. The tight bound is checked on the enable
writes and on CLEAR_IRQ.

For release 1.5 the patch was rebased on the new bench. Its hunks are those
of release 1.4, moved only by the lines that release 1.5 added to
``tb/octans_tb.sv``, so ``make eco1-source`` applies it exactly, with no
offset or fuzz, and the copy holds every check of the bench. The collision
check reaches the ECO level twice: sign-off's common configuration names the
same bank model for both levels, and the copy under ``build/eco1/source/tb``
carries the model for ``make sim-eco1``.

``make sim-eco1 BENCH_ECO1_DIR=build/h-bench/eco1-bench`` built the patched
bench from the copy and passed all twelve runs in 9.58 s, with the collision
check armed.

Scan capture unknowns
=====================

The scan capture check runs in the own checks bench (``checks/checks_tb.sv``,
``+check=capture``), which the Octans own checks guide describes in its
section Scan capture. A captured bit that is unknown without delays is left
out of the comparison with the runs with delays, so it would hide a capture
mismatch there and every fault behind it. ``make check-capture`` therefore
fails when more than ``CAPTURE_UNKNOWN_MAX`` captured bits are unknown (0
unless you set it).

Every flop of the chip is on a chain, so the pattern sets them all, and the
clock gates' latches take known enables. The only state that a pattern does
not set is the content of the eleven SRAMs. No reset clears them, and the
shift writes only a few words. Through release 1.2 the bench applied the
pattern straight after power-up, so the SRAMs held the kit model's unknown
words and each register that took SRAM read data at the capture edge
captured unknown bits. These were all 126 unknown bits of the release 1.2
layout with seed 1:

==================  ===========================================================  ====
SRAM read data      Registers that capture it                                    Bits
==================  ===========================================================  ====
M0                  ``u_sequencer.g_member[1]`` and ``[2]``, index and             40
                    coefficient
M1                  ``u_sequencer.g_member[3]`` and ``[4]``, index and             56
                    coefficient, and ``u_sequencer.cost_s2``
M2                  ``u_sequencer.g_member[5]``, index and coefficient             20
bank 3, port A      ``g_bank[3].u_lane.weight_s4`` and ``u_bist.fail[6]``           9
bank 2, port A      ``u_bist.fail[5]``                                              1
==================  ===========================================================  ====

The sources were found with two probes that are not kept as checks. A
simulator probe found all 5,976 scan flops, both lock-up latches and the
latches of all 562 clock gates known when ``scan_en`` fell for the capture,
while the read data of M0 to M2 and of banks 1 to 4 and 6 were wholly
unknown. A trace of the ``D`` cone of each unknown flop in the layout netlist
reached only flops, tie cells and the SRAM outputs in the table.

How many bits are unknown depends on the pattern, because the flops that
enable or select the SRAM data into these registers are on the chains too
(``valid[1]`` and the bank enables for the membership fields, ``member_s3``
and ``bypass_s3`` in a lane, the BIST's check strobes). Release 1.2 added
flops to the chains, so seed 1 loads other values into them. The root clock gates that release 1.2 added are held open by
``test_mode`` in capture and are not a source. The count per seed without
delays was:

============  ==============================  ==============================
Seed          Release 1.1 layout              Release 1.2 layout
============  ==============================  ==============================
1             32                              126
2             104                             187
3             87                              80
4             88                              32
5             50                              142
6             48                              183
============  ==============================  ==============================

With seed 1 the 32 bits of release 1.1 were ``u_loader.readout_data`` (24,
bank read data) and ``g_bank[1].u_lane.weight_s4`` (8).

The bench now prepares the chip as a test program does before its scan
patterns. It asserts ``rst_n`` for 200 ns with ``core_clk`` started 100 ns
late, as in the BIST check, runs the memory BIST over SPI at the 40 ns test
clock and fails unless BIST_RESULT reads 0x00060000. It then raises
``test_mode`` 1 ns after a falling edge of ``core_clk`` and starts the shift.
The last March element leaves every SRAM word at zero, and the shift writes
only known data, so every SRAM read at the capture edge is known. On the
release 1.2 layout the capture runs gave:

==================================  ======================  ======================
Seed 1, release 1.2 layout          Bench before            Bench with the BIST
==================================  ======================  ======================
captured bits unknown, no delays    126                     0
captured bits compared, slow        5,850                   5,976
captured bits compared, fast        5,850                   5,976
bits that differ, slow and fast     0                       0
timing check violations             0                       0
==================================  ======================  ======================

Seeds 2 to 6 also left no bit unknown without delays, on both layouts. Only
seed 1 ran with delays. ``make check-capture-sdf-bad`` still caught the
delayed crossing with seed 1 (``u_load_fifo.u_read_pointer_sync.stage[3]`` is
0 without delays and 1 with them), as it did with the bench before.
``make check-capture-unknowns-bad`` runs the compare on
``tests/cases/capture_unknown.txt``, a capture file of ``scan_small.v`` with
one unknown bit, and must report it above the limit.

No unknown source of the design is left in the capture check. The check does
rest on the BIST running first. If your test program applies scan patterns to
a chip whose SRAMs were not written since power-up, the registers in the
first table capture unknown data, and you must run the BIST before the
patterns or mask those bits. The SRAMs are the kit's functional models.

Limits
======

The following are not checked from the ports:

* A BIST fail flag of a bank or of M0 and M2. Only M1 gets a faulty model,
  and only with one stuck-at-1 bit.
* A soft reset hold flop that ``rst_n`` fails to clear. Its next state is 0
  once the hold counter is cleared, so a chip reset of the 200 ns minimum
  clears it within one core cycle and nothing reaches a port.
* A random start state in the sign-off RTL runs other than random_start,
  which start from zeros. The gate-level runs start from random states and
  from all ones. With the RTL assertions compiled in, the assertions in
  ``octans_sequencer.sv`` (membership load write during issue),
  ``octans_control.sv`` (register request during a constraint readout) and
  ``octans_loader.sv`` (host bank read and write in one cycle) can fail on
  the first clock edge of a random start, before any reset.
* An SPI request placed inside a soft reset at 25 MHz. The soft_reset run
  reaches the reset only with its 1 GHz frames.
* Read frames longer than 48 clocks, which the interface specification does
  not define.

Where the specification leaves a choice, the testbench takes these readings:

* A packet whose header has arrived and whose last word has not keeps the
  loader busy, so START and BIST_START are refused.
* SOFT_RESET clears the configuration registers (CONFIG, KNEE, SEED,
  SCHEDULE), because they are in the core domain.
* A refused CLEAR_STATE or BIST_START sets COMMAND_REFUSED, as a refused START
  does.
* After SOFT_RESET and ``rst_n`` together, the next frame waits for the later
  of the two minimum delays.
* ``load_ready`` rises within 10 load cycles of ``rst_n`` rising. The interface
  specification bounds each domain's release (three cycles of its clock) but
  gives no bound for ``load_ready`` itself.
* The BIST takes between 5,120 core cycles (ten accesses to each of the 512
  membership words) and 5,736, which is about 5,200 with 10% and one register
  access to spare.
* A synchronizer has at least two stages, so the load domain is still in
  reset at the second rising ``load_clk`` edge after ``rst_n`` rises, and
  ``load_ready`` cannot rise before that edge.
* After SOFT_RESET, ``load_ready`` rises within 1 us and one load cycle of the
  40th rising ``spi_sclk`` edge, because the register that drives it can rise
  only at the load edge after the sequence ends.
* A word sent after ``load_ready`` has fallen for a soft reset is judged taken
  when a constraint word that it completes is written. A word taken and then
  cleared by the reset is not seen at the ports.
* A write frame sent 100 ns after a SOFT_RESET frame at 25 MHz reaches the
  core about 1.7 us after the 40th edge, after the sequence has ended, so it
  must be performed.
