=============
Release 1.0
=============

Release 1.0 is the layout that a clean checkout of commit 35b7f7a builds:
the 2,680 um die, the soft reset sequencer and dropped-access flag, the shift
protocol's constraints and the repair of every mode. It was built in a fresh
clone with an empty ``build/`` (a link to an empty folder), with the flow's 4
threads. The netlist and the routed DEF came out bit for bit those of the
closing layout of ``closure_layout`` and ``closure_trial``.

Runs
====

=====================  ==========  ============================================================  =========
Run                    Commit      Command                                                       Verdict
=====================  ==========  ============================================================  =========
first release attempt  35b7f7a     ``make release`` (``--record --release``)                     stopped
record                 35b7f7a     ``signoff run signoff/octans.toml -j 8 --record``             PASS
release                30b41a4     ``signoff run signoff/octans.toml -j 8 --release``            PASS
own checks             2d1852f     ``make own-checks check-utilization-routed check-keepout``    PASS
hand-off               2d1852f     ``make handoff`` (see below)                                  PASS
=====================  ==========  ============================================================  =========

The first attempt rebuilt every result to the sealed and filled GDS
(synthesis 6 s, layout stages 2 minutes, fill 15 minutes) and then stopped at
sign-off, which refuses ``--record`` and ``--release`` together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now records and ``make release`` runs with ``--release``.
The record run took 63 minutes beside the first attempt's own checks and
hand-off, which failed where they needed sign-off's output or measured the
power window wrongly (see below), and ended::

  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were committed as ``runs/signoff.csv`` (commit 30b41a4). The
release run then judged the same build at that commit, which changes no input
of the layout, so no stage was redone, and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          25 of 25 items passed, 935 s
  PASS  slack        57 of 57 items passed, 1365 s
  PASS  ir           2 of 2 items passed, 1974 s
  PASS  drc          3 of 3 items passed, 2056 s
  PASS  mutants      2 of 2 items passed, 2149 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 36 minutes. Its figures equal the record's, every one within the 2%
that the record check allows.

The own checks and the hand-off ran in the same clone at commit 2d1852f,
which fixed the power bench's window (``own_checks.rst``) and changes no
input of the layout. They ran beside the release run, so the final-netlist
SDF runs took their SPEF, and the views' slack comparison its report, from
the record run of the same layout.

Figures
=======

From the release run, except the utilization, which is the own check's.

==============================================  ========================  ===========================
Figure                                          Limit                     Release 1.0
==============================================  ========================  ===========================
Die                                             2,670 to 2,690 um square  2,680 x 2,680 um
Core                                                                      1,962.7 x 1,961.8 um
Utilization, core less the keep-out             52% within 0.5            51.98% (own check)
Setup slack, slow, func and bist                0                         +0.242 ns
Setup slack, slow, shift                        0                         +0.521 ns
Hold slack, every mode (fast)                   0                         +0.130 ns
Clock skew at the registers                                               1.26 ns (sign-off's figure)
Throughput                                      1 candidate per cycle     1.0
Full-load power (sign-off, typ)                                           135.3 mW (estimate)
Static IR drop, full load                       1.6%                      1.07%, 12.8 mV (estimate)
Synthesized cells                               about 31,000              31,468
Logic cells, placed cells                                                 29,805 and 43,813
DRC markers                                     0                         0
LVS                                             clean                     passed
Mutants caught                                  26 of 30, 14 of 20        28 of 30, 19 of 20
Coverage, lines and branches                    90%                       99.8% and 99.4%
==============================================  ========================  ===========================

Hand-off
========

========================================  =================================================================
Step                                      Result
========================================  =================================================================
``power-reports``                         PASS, full load 134.49 mW, 1.45% VDD at 1.25 times (``power_reports.rst``)
``final-netlist-sims``                    scan and BIST pass with no delays and with SDF at typ, slow and fast
``views``                                 GDS, LEF, Liberty at three corners, netlists, SPEF and SDC built
``views-check``                           every view read back, func and bist slack equal to sign-off's
``views-check-bad``                       each view check failed on its bad input
========================================  =================================================================

Three mutants survived. The load hold's clear in the release step of the
reset sequencer stuck at its own value 0 changes nothing, and the mutant proof
did not decide it. A bank's read enable left on while the S2/S8 bypass is
taken reads a word that no output uses, even with the bank model's random
word on that read. The BIST membership comparator's condition stuck at 0
survived the bist run's stuck-bit pass, which flags the right SRAM with the
mutant planted too; why was not found.

The ten worst setup and hold paths of each mode and corner, with their class
and what limits each class, are in ``worst_paths.rst``, generated from this
run's output. The membership SRAM read into the BIST compare registers limits
setup (+0.242 ns), with the SRAM's 6.85 ns clock-to-output.

Not done: the flow's global route still ends with 2 tracks of overflow on 2
gcell edges (``outline_and_congestion.rst``), which detailed routing resolves.
