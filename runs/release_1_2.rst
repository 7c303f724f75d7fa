=============
Release 1.2
=============

Release 1.2 takes the clock power out of the idle chip. Every core register
now sits one clock gate below the trunk: an always-on gate, whose enable is
tied high, for the 119 registers that notice work at idle, and host, run and
BIST controller gates whose enables the new clock control registers on the
always-on clock (``doc/plan.rst``, Power and test). The layout holds every
root-level gate at the hub, keeps the ``scan_en`` tree as drawn with a late
branch for the registers on the inverted clock, and its make files build no
stage from a picture or report target. The reasons are in
``idle_power_1_1.rst``, ``clock_gating_trial.rst`` and
``doc/design_review.rst`` (C13 to C17, G1 to G8).

Runs
====

The layout was built in a fresh clone (with an empty ``build/``) at commit
88628f7, with the flow's 4 threads. Later commits change documents, reports,
checks and the record, and no input of the layout.

=====================  ==========  ============================================================  =========
Run                    Commit      Command                                                       Verdict
=====================  ==========  ============================================================  =========
layout to GDS          88628f7     ``make signoff`` from an empty ``build/``, first its ``gds``  done
record                 88628f7     the sign-off of that ``make signoff`` (``signoff run ...``    PASS
                                   ``-j 8 --record``)
record's own checks    67990c7     the own checks, utilization, keep-out and worst paths of      PASS
                                   that ``make signoff``
release                33abf4e     ``make release`` on the same build: sign-off with             PASS     
                                   ``--release``, own checks, then ``make handoff``
pictures               33abf4e     ``make layout-picture THREADS=2`` and ``make routed-picture   done
                                   THREADS=2`` during the release run
=====================  ==========  ============================================================  =========

The layout's DEF equals that of the last trial in the working build bit for
bit (MD5 54e58d72...). The checks bench of 88628f7 named RTL signals in its
new gate check, so every netlist check that shares the bench would have
stopped at elaboration (a CI trial showed it on ``check-unknowns-bad``).
Commit 67990c7 fixed the bench and was pulled into the clone while the
record run's sign-off was still going, so the own checks that ``make
signoff`` runs after it ran with the fix. No input of the layout or of
sign-off changed.

The record run ended::

  PASS  bench        17 of 17 items passed, 1867 s
  PASS  crossings    15 of 15 items passed, 2161 s
  PASS  slack        72 of 72 items passed, 2227 s
  PASS  lvs          25 of 25 items passed, 2394 s
  PASS  power        5 of 5 items passed, 2672 s
  PASS  ir           2 of 2 items passed, 2980 s
  PASS  mutants      2 of 2 items passed, 3147 s
  PASS  drc          3 of 3 items passed, 3356 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run judged the same build at 33abf4e through ``make release``,
which found every stage, the GDS merge, the seal ring and the fill up to date
and built nothing. Its sign-off took 44 minutes and ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  lvs          25 of 25 items passed, 1409 s
  PASS  drc          3 of 3 items passed, 1468 s
  PASS  slack        72 of 72 items passed, 1961 s
  PASS  ir           2 of 2 items passed, 2205 s
  PASS  mutants      2 of 2 items passed, 2296 s
  PASS  gatesim      24 of 24 items passed, 2617 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` then ran the own checks, the routed utilization and
keep-out checks and the worst paths again, and ``make handoff``: the power
reports, the final-netlist scan, capture and BIST simulations without and
with SDF, the views, their read-back (24 slacks equal to sign-off's within
5 ps in all four modes) and the views' bad cases. It ended ``release: PASS``.
The clock, scan enable and test-mode path reports were run after the
sign-off on the same build with its SPEF.

While the release run went, ``make layout-picture THREADS=2`` and ``make
routed-picture THREADS=2`` drew ``layout.png`` and ``routed_layout_1_2.png``
in 3 s each from the built layout. No stage key changed (their files kept the
times of the build), which is what review C15 asked for.

Figures
=======

Sign-off's figures of the record run, in ns unless stated, release 1.1
against release 1.2:

==============================================  ============  ============
Figure                                          Release 1.1   Release 1.2
==============================================  ============  ============
Setup, func and bist, slow                      +0.119        +0.424
Hold, every mode, fast                          +0.133        +0.111
Setup, shift and capture, slow (``spi_miso``)   +0.319        +0.722
Power at full load (sign-off)                   135.12 mW     133.53 mW
Cells after synthesis                           31,468        31,599
Cell area                                       754,620 um2   740,054 um2
Wire length                                     3.49 m        3.44 m
Utilization of the core less the keep-out       52.14%        51.76%
Mutants caught, all and control                 28/30, 20/20  27/30, 20/20
DRC markers, LVS                                0, pass       0, pass
==============================================  ============  ============

Func setup rose by 0.31 ns. The worst path still runs from a bank SRAM's read
port into the loader's readout register. In release 1.1 the loader sat on a
tap with no gate while the SRAM's clock came through its lane gate. The loader
is now behind the host gate, one gate below the trunk like the SRAM. Hold at fast
fell by 0.02 ns and stays met. The cell area fell by 2%, because the
``scan_en`` tree is no longer reworked (1,180 cells against 1,594) and the
placed design took fewer repair buffers (43,076 placed instances against
44,355).

Power
=====

``make check-power`` in the record run and ``make power-reports`` in the
hand-off, at the typical corner with the routed wires extracted:

==============================================  ============  ============
Standard-cell power                             Release 1.1   Release 1.2
==============================================  ============  ============
Full load                                       56.96 mW      55.70 mW
Half load, core with SRAMs against full load    58.5%         58.2%
Idle                                            6.86 mW       2.43 mW
Idle against full load (target 6%)              12.0%         4.4%
Idle clock network                              5.37 mW       1.41 mW
==============================================  ============  ============

``make check-idle-clocks`` found no gated core register clocked in the idle
window (5,859 registers below gates that close, 0 clocked, 75 of the 119
always-on registers clocked, the rest behind leaf gates). ``make
check-gates`` passed on the RTL. Every figure that counts the SRAMs is an
estimate, since the kit gives their power at the typical corner only.

Clock tree and scan enable
==========================

``make clock-report`` with the release run's SPEF (``clock_report.rst``) gives
the core domain 2.99 to 4.10 ns at slow, mean 3.26 ns, and every gated
branch's mean within 3.16 to 3.31 ns. The root-level gates stand at the hub,
but their clock inputs spread over 1.32 to 2.06 ns at slow, because the tree
builder delays the shallow branches ahead of their gates to balance the
registers. The always-on branch spreads most, 2.99 to 4.10 ns.

The ``scan_en`` tree stays as drawn (``make scan-enable-report``): 6,534 pins,
1,180 cells, 4 to 7 deep, 2.80 to 5.97 ns from the pad input at slow, slowest
slew 0.96 ns (release 1.1: 1,594 cells, 4 to 18 deep, 3.0 to 8.6 ns, 0.86 ns).
Of its cells 1,015 are ``buf_1``, resized down from ``buf_2`` by the repairs,
which may only resize them. ``make test-mode-paths``: ``scan_en`` setup +6.025
ns at slow (release 1.1: +2.795), hold +0.199 ns at fast (+0.280).

The capture simulation with SDF compared 5,850 captured bits at slow and fast
with the run without delays: 0 differ. 126 bits are unknown in both runs (32
in release 1.1, 85 of them in chain 3); their cause was not looked into.

Unchecked
=========

The capture simulation still runs one random pattern, and the rise of the
bits unknown in both capture runs from 32 to 126 was not looked into. The faults on the
enable pins of the four gates that ``test_mode`` holds open are not observed
by scan (review G7).
