Release 2.1: the soft reset's drain, record and release runs
============================================================

Release 2.1 is revision B with one RTL change: a soft reset loads the words
that wait in the load FIFO before it resets the core and load domains. Its
layout was built again from synthesis with the flow and settings of release
2.0. Sign-off passed on the record run, but revision B's idle power target
was missed by 0.01 point, so release 2.1 is not released and release 2.0
stays the shipped layout.

The bug
-------

A soft reset went from the load port's stop acknowledge straight to the
hold, which resets both FIFO pointers. The loader is enabled only while the
annealer is halted and BIST is idle, so the words of a complete packet that
waited in the FIFO behind a run, its drain or BIST were thrown away without
a flag, although the port had taken them with ``load_ready`` high. A packet
sent while the chip was idle survived only because the loader emptied the
FIFO while the port was being stopped.

The soft reset sequencer now has a drain step between the stop and the
hold (bacfa8c). From the command on it ends a run through the normal drain,
without DONE, and stops BIST after the access in progress, without its
finished flag. It enters the hold once the annealer is halted, BIST is idle,
the FIFO is empty and the loader has no word or SRAM write in flight. The
FIFO is judged two cycles after the stop acknowledge, because the
acknowledge and the last word's write pointer change at one ``load_clk``
edge and pass separate synchronizers. Only a packet whose last word was not
taken is dropped, and the FIFO pointers still restart together from an
empty FIFO. Synthesis gives 31,606 cells in sign-off's count (31,566 in
release 2.0).

Tests
-----

The soft_reset run of the testbench ends with four held packets (df3752a):
one sent 2 us into BIST, one taken right after START of a 32-variable run,
a complete packet ahead of a cut one behind a run, and one behind the drain
at the end of a schedule. On the RTL before the fix it failed four checks:

::

  878.528 us  soft_reset: FAIL packet behind BIST: constraint 0/201 after SOFT_RESET is 0x00000000, expected 0xabcd0002
  912.388 us  soft_reset: FAIL packet behind a run: constraint 0/150 after SOFT_RESET is 0x44440000, expected 0xabcd0003
  935.488 us  soft_reset: FAIL complete packet before a cut one: constraint 0/151 after SOFT_RESET is 0x55550000, expected 0xabcd0005
  978.085 us  soft_reset: FAIL packet behind the drain: done rose 103.2 ns after the 40th edge of SOFT_RESET

On the fixed RTL it passed with 739 checks, and all twelve runs passed in
10.4 s. The drain case did not lose its packet on the old RTL, because the
9-cycle drain ended within the port's stop handshake; it checks the absence
of DONE.

The drain lengthens a soft reset at idle from 320 to 340 ns of low
``load_ready`` in the bench's sweep. Sign-off's mutant that clears the load
hold two core edges early gives 320 ns, which the run's check of at least 16
``load_clk`` cycles passes, so the mutant (13 in this draw) now survives the
bench, and ``make bench-load-hold-bad`` fails with ``the check passed a bad
input``. That target stays as a listed miss outside CI (1e621e6). ``make
check-reset-order`` (03ee342) now checks the order and window of the two
domains' release in four soft resets, and its bad case fails on the
mutant's copy at all four. ``make bench-hold-short-bad`` (1e621e6, in CI)
shows the bench's low time check failing on a 4-cycle core hold (240 ns).

The record run
--------------

A clean checkout of 6038c16 in a folder beside the lock, with an empty build
folder linked under the machine's cache, built the layout with 4 threads in
19 minutes of stage time, 15 of them the fill. The checkout was brought to 6cd0b1c, where
every stage was up to date, and ``make signoff`` ran: 53 minutes of sign-off
at 14 threads and 13 of own checks. A first start of the sign-off in a
checkout under the cache was stopped after 16 minutes, because there
sign-off found no lock to compare (``N/A lock``).

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2256 s
        note: survivor 13 (all): rtl/octans_reset_control.sv:123: the value after 'if (core_rst_n) begin' stuck at 0, in the logic of u_core.u_reset_control.load_hold
        note: survivor 15 (all): rtl/octans_clock_control.sv:57: u_core.u_clock_control.run_count[0] inverted in ...
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff_2_1_record.txt`` has every verdict line, and
``runs/signoff.csv`` the figures (d4def68). Every own check passed but one:

=========================================  =================================================
Check                                      Result
=========================================  =================================================
``check-power-revision-b``                 FAIL: idle 3.51% of full load (target 3.5%);
                                           half load 58.1% (target 58.6%)
``check-power``                            idle 3.5% (target 6%), half load 58.1% (65%)
``check-utilization-routed``               52.44% of the core less the keep-out
``check-spares``                           187 groups, every kind within 102.8 um of every cell
``base-digest-check``                      the cells and 18 front-end layers match ``eco/base_2_1.digest``
``check-idle-clocks``                      no gated register clocked at idle
``check-gating``                           5,741 of 6,169 flops behind a clock gate (93.1%)
``check-scan``                             5,982 flops on four chains of 1,496, 1,496, 1,495 and 1,495
``check-root-gates``                       every root gate's stuck enable changes scan out
``check-reset-order``                      load release 32.3 to 38.7 ns after the core's
=========================================  =================================================

Setup at slow is +0.468 ns in func and bist (goal +0.20 ns), on the recovery
of the core reset at the loader's record registers, and hold +0.098 ns.

The idle power miss
-------------------

``make power-branches`` on the record build and on a build of release 2.0's
commit on the same machine (idle window of the idle workload, typical
corner, standard cells):

==============================  ============  ============
Branch at idle                  Release 2.0   Release 2.1
==============================  ============  ============
Always-on gate, clock cells     0.401 mW      0.532 mW
Always-on gate, registers       0.378 mW      0.388 mW
Trunk and hub                   0.318 mW      0.346 mW
Load domain, free-running       0.263 mW      0.283 mW
Logic cells added by the layout 0.180 mW      0.227 mW
All standard cells              1.752 mW      1.977 mW
Share of full load              3.14%         3.51%
==============================  ============  ============

The two new registers of the reset control add 0.010 mW. The rest comes
from the layout. The always-on branch has 54 tree buffers in eight levels
against 42 in seven, for a similar set of sinks (88 against 86, in the same
regions), and the spur to the SPI clock mux runs 1,781 um against 1,114 um,
because global placement put the mux elsewhere. The whole ``core_clk`` tree
grew in the same way: the tree builder made 2,090 buffers, 259 of them with
a single load, against 2,039 and 170 for release 2.0, and ``load_clk`` 163
against 145, so most of the growth is delay buffers that balance the
branches. Neither is set by the flow, so the tree's size follows placement. The repair is a layout change: the
test clock muxes placed at fixed sites before global placement, as the root
gates are, and the single-load chains of the always-on branch taken out as
the flow already does before the SRAM-only gates, with the timing that this
moves checked. That needs a new
layout, record run and release run, which did not fit this working day.

The release run
---------------

``make release`` ran as one command on the record build, with the checkout
at d4def68 (the record's figures committed). ``release-built`` found every
stage up to date, and the sign-off with ``--release`` at 8 threads ran beside
the own checks and the hand-off, and beside a CI trial at a lower priority
(``runs/ci_trials.rst``)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off took 69 minutes and the own checks and hand-off 36.
``runs/signoff_2_1_release.txt`` has every verdict line. The run ended with
``release: FAIL`` for two reasons:

* ``check-power-revision-b`` failed as in the record run (3.51%).
* The hand-off's BIST run with delays at typical had six setup violations at
  the load port's falling-edge capture flops at 3.2 ns, 42 to 58 ps short,
  between the first values of the load inputs and of ``load_clk``, both
  given at time zero by the own-check bench. This is the start-up race that
  bed531a removed for ``core_clk``. The bench now gives ``load_clk`` and
  ``spi_sclk`` their first values at 10 ns (c44b2ff, d874594). A first try
  that moved ``load_clk`` alone in the non-scan checks left 19 violations of
  up to 27 ps at the SPI slave's ``miso_shift`` flops in the BIST run at
  slow and one of 37 ps at ``fall_byte[7]`` in the capture run at fast.

``make final-netlist-sims`` on the same build at d874594 then passed in 4.4
minutes: scan shift and BIST with delays at typical, slow and fast, and
capture at slow and fast with 5,982 bits equal and none unknown, each with 0
timing check violations. ``make release`` was not run again after that fix.
The hand-off's power and IR reports passed (drop at 1.25 times full load
1.45% on VDD and 1.19% on VSS, estimates), and so did the views and their
read-back.

``runs/layout_2_1.png`` and ``runs/routed_layout_2_1.png`` were drawn by
``make layout-picture`` and ``make routed-picture`` from the record build.
