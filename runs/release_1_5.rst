Release 1.5: test closure of the shipped part
=============================================

Release 1.5 ships the base of release 1.3 with ECO 1 revised: the register
that ECO 1 made from a spare flop is now on scan chain 2, still in metal and
via layers alone. The bench has checks that catch two of the three mutants
that survived release 1.4, and the third has the own gate check as its test.
The RTL, the workloads and the base layout are unchanged.

Bench and mutants
-----------------

The trial runs below used the release 1.5 bench before the record run, with
sign-off's ``--only design,bench,mutants,coverage`` at each level side by side
in folders of their own.

======  ==============================================  ===============  ===================================
Mutant  Change                                          Release 1.4      Release 1.5
======  ==============================================  ===============  ===================================
12      load hold cleared two core edges early          survived         caught, soft_reset run
15      bit 0 of the run gate's linger count inverted   survived         survived; ``check-gates`` fails on it
27      bank 7 read enable on during the S2/S8 bypass   survived         caught, halt run
======  ==============================================  ===============  ===================================

Each level listed 53 mutants: 49 caught, 3 proved equivalent and 1 survivor,
with 20 of 20 in control logic. Bench 17 of 17 and coverage 99.813% of lines
and 99.366% of branches at both levels. ``--only gatesim`` on the base's
netlists passed 24 of 24 runs, so the armed collision check stayed quiet from
random starts and from all ones.

The bank model's check first read the bench's own reset flag, and sign-off's
design check failed, since it builds the RTL with the macro models and without
the bench. The model now reads the chip's ``rst_n`` through the top, and is
armed once it has been low for 60 ns.

The load hold mutant was planned to be proved harmless at the ports. The
equivalence checker ended ``NOT-EQUIVALENT (exit 1)`` after 167 s at
``u_pad_load_ready.c2p`` (``make load-hold-proof``, excerpt in the tools
guide's log folder), with its witness marked incomplete. A simulation of the
soft_reset run showed the cause:

==============================  ===========  ===========
First soft reset of the run     Design       Mutant
==============================  ===========  ===========
``load_ready`` falls            4973.3 ns    4973.3 ns
load hold released (internal)   5204.6 ns    5187.2 ns
``load_ready`` rises            5293.3 ns    5273.3 ns
==============================  ===========  ===========

In all 46 soft resets of the run, ``load_ready`` stayed low for 320 ns with
the design and 300 ns with the mutant. The soft_reset run now requires 16
``load_clk`` cycles, and ``make bench-load-hold-bad`` shows it failing on the
mutant copy (``load_ready low for 300.0 ns, under the 16 load_clk cycles of
the sequence``), while the same target fails on the unchanged RTL, whose run
passes. The mutant still releases the load domain after the core domain, so
it breaks no rule of the interface guide at the bench's clocks; the check pins
the design's own sequence.

ECO 1 with the stitch
---------------------

The revised ECO was built from the base in a trial folder and timed by
sign-off (``--only slack,electrical``, ``-D layout=``), then checked for the
frozen layers, equivalence, structure, routing, antennas, DRC and LVS in runs
of their own, all of which passed. The new hops, in shift and capture alike:

=======================================================  ===========  ==========
Endpoint                                                 Setup slow   Hold fast
=======================================================  ===========  ==========
``spare_146_flop/SCD`` (from ``interrupt_enable[1]``)    +38.016 ns   +0.180 ns
``interrupt_enable[0]/SCD`` (from ``spare_146_flop``)    +37.439 ns   +0.335 ns
``spare_146_flop/SCE`` (shift)                           +8.420 ns    +19.502 ns
=======================================================  ===========  ==========

No hold fix was needed, so no spare inverter pair was used. The ``scan_en``
tree net that the register joined now has 8 loads, the kit's limit.

=========================================  ================  ===================
Figure                                     Release 1.4       Release 1.5 trial
=========================================  ================  ===================
Cells added, moved, resized, removed       0, 0, 0, 0        0, 0, 0, 0
Nets rerouted (script / sign-off)          26 / 30           28 / 32
Setup slow, func and bist                  +0.226 ns         +0.226 ns
Setup slow, shift and capture              +0.819 ns         +0.819 ns
Hold fast, func and bist                   +0.112 ns         +0.112 ns
Hold fast, shift and capture               +0.105 ns         +0.105 ns
Chains                                     4 x 1,494         1,495 and 3 x 1,494
=========================================  ================  ===================

The two added nets are the hop from ``interrupt_enable[1]`` to the register
and the ``scan_en`` tree net. ``make eco1-connections`` found the ECO built
without the stitch equal, pin for pin, to the routed layout of the release
1.4 record run, and ``make eco1-scan-bad`` failed that layout's chain check
with ``used spare flop spare_146_flop is on no chain``. With the base's chain
report instead of the ECO's own, the check stopped at ``chain 2 differs from
the report at flop 982``, and with no list of used spares at ``the chains hold
1 flops more``, the two failures of review R7.

``make check-eco-register`` found the register at bit 512 of chain 2's unload
and read 1 and then 0 as written, and its bad case failed on copies with the
register's output stuck at 0 (``expected 1, seen 0``) and at 1.

Logic-cell count (C24)
----------------------

Sign-off's logic-cell figure counts the netlist that synthesis makes of each
level's RTL (``files.synth``), buffers and ties aside, and does not read the
layout. Synthesis of ECO 1's patched RTL gave 50 fewer cells than the base's
(31,549 against 31,599), with 29 more buffers (1,618 against 1,589), the same
two tie cells and one more register (``interrupt_enable[2]``), so the count
fell by 79 (29,978 to 29,899) in release 1.4. The two routed layouts of the
release 1.4 record run hold the same 144,147 components by name and master.
The drop comes from synthesis of a different RTL and shows no fault.

Tool versions (C25)
-------------------

``make tool-versions`` failed on its first run: KLayout's Python module, which
the GDS merge and the fill run, was 0.30.12 against a frozen 0.30.8. The
module was installed on 2026-12-23 at 22:22, and the base GDS of the release
1.3 and 1.4 record runs were written at 05:49 and 06:34 the next morning, so
the frozen figure was the ``klayout`` program's version given for both. It is
now 0.30.12 for the module and 0.30.8 for the program. ``make
tool-versions-bad`` fails on a changed synthesis version, a missing router, an
unparsed version line and a tool with no frozen entry.

Release run guard
-----------------

``make release-built``, the first step of ``make release``, was run on a
build whose ECO layout predated the revised script. It stopped with
``eco1_layout: FAIL the step is not up to date, and this run rebuilds no
stage`` and built nothing.

First record run
----------------

A fresh clone of e5a3718 ran ``make signoff`` (``THREADS=4`` for the layout)
into an empty build folder. It took 118.4 minutes: the base rebuilt to the
filled GDS in 17 minutes and matched ``eco/base_1_3.digest``, ECO 1 was laid
out in 2.3 s, filled in 13 minutes and matched the digest in its cells and
front-end layers, and the two sign-offs then ran side by side at 7 threads
each, ``octans`` for 60.5 minutes and ``octans_eco1`` for 69.9 minutes, with a
CI trial on the same machine for their first ten minutes. Every check passed
but one at each level::

  ERROR macros       10 of 11 items passed, 3441 s
          error model/RM_IHPSG13_2P_256x32_c2_bm_bist: the model cannot be read: %Error:
          tb/bank_sram_model.v:71:20: Can't find definition of scope/variable: 'octans'
  SIGNOFF FAIL octans (not signed off): 28 passed; failed: macros
  SIGNOFF FAIL octans_eco1 (not signed off): 29 passed; failed: macros

Sign-off's macro check builds each macro model alone, and the collision check
then armed itself inside the model by reading ``octans.rst_n``, which exists
only inside the chip. The trial runs had used ``--only`` groups without ``macros``, so
none showed it. A check bound to every bank SRAM instance from the testbench
then passed the macro, bench, gate-level and mutant checks but failed
sign-off's design check (``1 places where the bench reaches inside the
design: ... bind RM_IHPSG13_2P_256x32_c2_bm_bist``). The model now arms its
check 1 us into the run, after the bench's first reset has acted, and reads
nothing outside its ports. ``make sim`` passed all twelve runs and
``bench-collision-bad`` failed as it must. Sign-off's design, macro, bench,
gate-level and mutant checks of that version were started as this record was
written and ended with the session; the second record run below judged
them.

The figures of that run equal the trial's and release 1.4's where they
overlap:

========================  ================  ================
Figure                    ``octans``        ``octans_eco1``
========================  ================  ================
setup slack, slow         +0.103 ns         +0.226 ns
hold slack                +0.105 ns         +0.105 ns
synthesized cells         31,599            31,549
power at full load        133.29 mW         133.30 mW
wire length               3.410 m           3.413 m
========================  ================  ================

The own checks of both layouts then passed, among them the ECO's chain check
(5,977 of 5,977 flops on chains, 174 unused spare flops left out),
``check-eco-register`` and its stuck copies, ``eco1-scan-bad`` and
``eco1-connections``. Its figures are not entered in ``runs/signoff.csv``,
since the run failed. The record run and the release run of release 1.5 are
still to be made from a clean checkout with the fix.

The verdict lines of both sign-offs are in ``runs/signoff_1_5_record_1.txt``,
and ``runs/routed_layout_1_5.png`` is the routed picture of that run's ECO
layout (``make routed-picture`` on its ECO build folder).

Second record run
-----------------

A fresh clone of 059ed18, which holds the fix, ran ``make signoff``
(``THREADS=4``) into an empty build folder. It took 114.9 minutes: 34.4 to
build both layouts and their GDS, with the base and the ECO matching the
committed digest, 68.4 for the two sign-offs side by side (``octans`` 59.6
minutes, ``octans_eco1`` 68.4) and 12.1 for the own checks of both layouts.
A CI trial of the same commit ran beside its first 43 minutes. Both levels
were signed off::

  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS octans_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The macro check passed 11 of 11 items at each level, so the bank model
builds alone. Mutants: 53 at each level, 49 caught, 3 proved equivalent and 1
survivor (15, the linger count, whose test is ``check-gates``), with 20 of 20
in control logic; coverage 99.813% of lines and 99.366% of branches; bench 17
of 17 and gate-level simulation 24 of 24 runs at both levels.

========================  ================  ================
Figure                    ``octans``        ``octans_eco1``
========================  ================  ================
setup slack, slow         +0.103 ns         +0.226 ns
hold slack                +0.105 ns         +0.105 ns
synthesized cells         31,599            31,549
power at full load        133.29 mW         133.30 mW
wire length               3.410 m           3.413 m
timed endpoints           unchanged         73,637 (73,632 in release 1.4)
========================  ================  ================

The ECO times five endpoints more than in release 1.4. The stitch gives the
register's scan data and scan enable pins a driver, where they were tied
before; the five endpoints were not listed one by one. Its other figures equal the first record run's and, where they overlap,
release 1.4's. Every own check of both layouts passed, the ECO's chain check
(5,977 flops on chains, 174 unused spare flops left out),
``check-eco-register`` and its stuck copies, ``eco1-scan-bad`` and
``eco1-connections`` among them. ``runs/signoff.csv`` holds the figures of
this run (commit e19b635), and ``runs/signoff_1_5_record_2.txt`` its verdict
lines and the four mutants that were not caught.

Release run
-----------

The clone of the second record run was brought to e19b635, which adds only
records (the CI trial and ``runs/signoff.csv``), and ran ``make release``
(``THREADS=4``) on the same build. It took 65.9 minutes.

``release-built`` took 5.6 minutes: every stage of both levels, synthesis to
fill and the ECO's source and synthesis, was up to date (21 stages, none
rebuilt), and the base and the ECO's GDS matched ``eco/base_1_3.digest``
again. The two sign-offs with ``--release`` then ran side by side at 7 threads
each, ``octans`` for 47.9 minutes and ``octans_eco1`` for 60.3, with the own
checks of both layouts and the hand-off of the ECO's layout beside them for
the first 36.6 minutes::

  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS octans_eco1: 31 passed; not applicable: rebuilt, levels, faults
  release: PASS

The record check compared 22 figures of each level with ``runs/signoff.csv``
and passed; every figure equals the record run's to the digits that the file
keeps. The hand-off of the ECO's layout, with the register on chain 2:

==========================================  ==========================================================================================
Figure                                      Release run
==========================================  ==========================================================================================
Full-load core power (typical, estimate)    132.765 mW, SRAMs 77.368 mW
Idle standard-cell power, share             4.2% (2.346 of 55.397 mW)
Half-load core power, share (estimate)      58.1% (77.194 of 132.765 mW)
IR drop at 1.25 times full load (estimate)  VDD 1.42% (17.00 mV), VSS 1.20% (14.40 mV)
Chip selects at idle, unused banks at half  none, none
Flops behind clock gates                    92.9% (5,714 of 6,151)
Scan capture, zero delay against SDF        5,977 bits equal at slow and fast, none unknown
BIST with SDF at three corners              passes
Hand-off views read back                    GDS, abstract and timing of four modes at three corners pass; 24 slacks equal sign-off's
==========================================  ==========================================================================================

The figures of the power reports equal release 1.4's. The capture run shifts
1,495 flops through chain 2, the ECO register among them. The verdict lines
and report excerpts are in ``runs/signoff_1_5_release.txt``.

``make release`` ran for the first time here; releases 1.3 and 1.4 never ran
it.

After the release run, the record build was brought to 8e67c77, which builds
CI's two bench bad cases side by side and adds records and documents.
``make release-built`` there found all 21 stages up to date and both GDS
equal to the digest again, so the later commits change no input of the
released layouts.
