==========================
CI trials in a fresh clone
==========================

``.ci/run`` was run three times in a fresh clone with an empty HOME before
landing, on commits 694fd5c, f1157be and 6da03ce.

The first trial failed in ``make ci-flow`` at the floorplan check::

  check floorplan: FAIL scan: chain 0 does not end at g_scan[0].u_pad_out

The check still expected each chain's last flop to drive its pad, while the
scan step now gates ``scan_out`` with ``test_mode``. The checker follows the
gate since becce6e. The second trial passed the sign-off checks, the flow and
the equivalence proof, and then failed in ``make cases-check``, which crashed
on a folder of bad inputs in ``tests/cases``::

  IsADirectoryError: [Errno 21] Is a directory: 'tests/cases/power_idle_high'

The comparison skips folders since 0746fa0. The third trial passed every step
and exited 0 in about 20 minutes (bench 367 s, coverage 407 s and mutants in
parallel, then the flow, early sign-off and the model and own-check tests).

Two more trials ran for release 1.0. The first, on 79da5cb, passed the
sign-off checks, the flow, the equivalence proof and the model tests, and
failed in ``make cases-check``, which read the first line of every file in
``tests/cases`` as text and stopped on the keep-out check's bad GDS::

  UnicodeDecodeError: 'utf-8' codec can't decode byte 0xea in position 11: invalid continuation byte

The case check reads bytes since 91b6d08. The second, on 7aedcca, passed
every step and exited 0 in 13 minutes (bench 571 s, mutants 691 s, coverage
708 s, then the flow, early sign-off, the model tests and the bad inputs of
the own checks, the layout reports and the power reports).

Two trials ran for release 1.1. The first, on 4e9ef00, passed every step and
exited 0 in 14 minutes (bench 659 s, mutants 775 s, coverage 784 s, beside the
record sign-off run, then the flow, early sign-off with the capture mode, the
model tests and the bad inputs, the clock summary's among them). The second,
on 4259c66, after the capture check's bad-input target and the reports
changed, passed every step and exited 0 in 14 minutes (bench 665 s, mutants
762 s, coverage 772 s). Later commits change documents and records only.

Release 1.2
===========

The first trial for release 1.2, on ba9b636, passed the sign-off checks, the
flow and the placed netlist's equivalence proof, and failed in
``check-unknowns-bad``::

  checks/checks_tb.sv:237: error: u_core is not declared in the scope that the path reaches

The new gate check in the checks bench named RTL signals, which a netlist or
a bad RTL case lacks. The counters are built only for the gate check since
67990c7. The trials on 67990c7 and on 541b3a6 passed every step and exited 0,
in 15 and 18.5 minutes.

Releases 1.3 and 1.4
====================

CI now runs the bench, mutants and coverage of both levels, ``octans`` and
``octans_eco1``, side by side, then the flow through detailed placement with
its checks, sign-off's early run on the placed base and on the ECO's
resynthesized netlist, and the bad inputs, ``base-digest-bad-cases`` among
them. The first trial, on f80c8bd, stopped at once::

  FileNotFoundError: [Errno 2] No such file or directory: 'build/flow/times.txt'
  make: *** [eco/eco.mk:15: eco1-source] Error 1

The ECO's first step keeps its time in the flow folder, which a fresh build
does not have yet. Since 2b24456 the step makes it. The trial on 2b24456
passed every step and exited 0 in 19.6 minutes:

==========================  ================  ================
Check                       ``octans``        ``octans_eco1``
==========================  ================  ================
bench                       PASS, 687 s       PASS, 822 s
mutants                     PASS, 774 s       PASS, 917 s
coverage                    PASS, 821 s       PASS, 1,002 s
early                       PASS, 34 s        PASS, 21 s
==========================  ================  ================

The two levels share the machine, so each took about two minutes longer than
the base alone did in release 1.2. CI stays near 20 minutes, so nothing
moved out of it. Later commits change the power reports' reading of the
sign-off configuration (``power-reports-bad`` passed after it), the views
check's choice of DEF, documents and records only.

Release 1.5
-----------

A fresh clone of e5a3718 ran ``.ci/run`` with an empty environment apart from
the tool paths. It passed every step, the new bad cases among them
(``tool-versions-bad``, ``bench-collision-bad``, ``bench-load-hold-bad``), in
43.0 minutes. It ran beside the record run of release 1.5, whose two
sign-offs took 14 of the 15 cores for most of that time, so its time says
little about CI alone.

==========================  ================  ================
Check                       ``octans``        ``octans_eco1``
==========================  ================  ================
bench                       PASS, 676 s       PASS, 839 s
mutants                     PASS, 784 s       PASS, 970 s
coverage                    PASS, 843 s       PASS, 1,038 s
early                       PASS              PASS
==========================  ================  ================

A second trial, on a fresh clone of 059ed18 (the time-armed bank model of
9660e75 and the later records), passed every step in 43.4 minutes, again
beside a record run of release 1.5, whose build then took 4 to 5 cores.

==========================  ================  ================
Check                       ``octans``        ``octans_eco1``
==========================  ================  ================
bench                       PASS, 661 s       PASS, 881 s
mutants                     PASS, 769 s       PASS, 976 s
coverage                    PASS, 810 s       PASS, 1,059 s
early                       PASS              PASS
==========================  ================  ================

A trial of ddb58df, alone on the machine, passed every step in 42.2 minutes.
Sign-off's bench, mutant and coverage runs of both levels took 17 minutes, as
in release 1.4, and the flow, the early sign-offs and the other bad inputs
2.5. The two bench bad cases of release 1.5 then took 10.7
(``bench-collision-bad``) and 11.9 minutes (``bench-load-hold-bad``) one after
the other, almost all of it compiling the whole bench in the simulator with 4
jobs. Since 30752db ``make ci`` builds the two side by side. The trial of
30752db, alone on the machine, passed every step in 33.2 minutes, the two bad
cases together in about 12.

Release 2.0
-----------

From release 2.0 CI signs off one level. Two trials ran ``.ci/run`` in fresh
clones with an empty environment, each beside a record run of release 2.0 on
the same machine: c80b4d7 passed in 35.3 minutes and 8981a4a in 33.5. In a
clone outside the project's folder sign-off's lock check has no locked copy
to compare with and reads N/A; it compares in the project's own CI. Sign-off's bench, mutants and coverage of the revision B RTL passed in
both.

Release 2.1
-----------

A trial ran ``.ci/run`` in a fresh clone of d4def68 with an empty
environment, beside the release run of release 2.1 on the same machine
(sign-off at 8 threads with the own checks and hand-off), and the trial
itself at a lower scheduling priority. It passed in 44.2 minutes. Sign-off's
bench, mutants and coverage passed in 1,025, 1,102 and 1,448 s. Each build
of the whole bench in the simulator took 17 to 23 minutes on this machine in
the runs of this release. ``bench-hold-short-bad`` took the
place of ``bench-load-hold-bad`` and failed as it must, and
``check-reset-order-bad`` ran with the own checks' bad inputs. The later
commits of this release change the own-check bench, the README and the run
records; ``check-unknowns-rtl``, ``own-checks-bad``, ``check-gates`` and
``check-reset-order`` passed on c44b2ff, and no full trial was run there.

Release 2.2
-----------

A trial ran ``.ci/run`` in a fresh clone of 38a26a8 outside the project's
folder, with an empty environment and an empty home folder, beside the
release run of release 2.2 on the same machine (sign-off at 8 threads with
the own checks and hand-off), at a lower scheduling priority. It passed in
44.0 minutes. Sign-off's bench, mutants and coverage passed in 963, 1,049
and 1,364 s, and its lock check read N/A, as in every clone outside the
project's folder. Of release 2.2's flow changes CI builds the SPI test
clock mux's fixed place at global placement; the clock tree stage, with the
always-on branch and the spurs, comes after detailed placement and is built
only by ``make signoff``.

A second trial ran ``.ci/run`` in a fresh clone of 63f478a, which adds the
SRAM monitor's unit bench, the small capture compare and their bad cases,
in the same way beside the second release run of release 2.2 and the load
hold proof. It passed in 56.4 minutes.
A third trial, of 1cf3f69 (the records of the second release run), ran
alone on the machine and passed in 53.7 minutes.

Release 2.3
-----------

A trial ran ``.ci/run`` in a fresh clone of ecce0f0, which adds the pad
window check's bad case (``make check-drc-windows-bad``), with an empty
environment and an empty home folder, beside the sign-off of release 2.3's
record run (14 threads) and the pad windows on release 2.2's GDS. It passed
in 54.8 minutes (3,290 s), and the bad case failed on TV2.a and TV2.b as it
must.
A second trial, of 9de5628 (release 2.3's records), ran beside the SRAM
windows of the kit's DRC (2 x 3 threads) and passed in 54.4 minutes
(3,261 s).
