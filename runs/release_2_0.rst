Release 2.0: record and release runs
====================================

Release 2.0 ships revision B. Three record runs were made from clean
checkouts with an empty build folder linked under the build machine's cache,
at 4 layout threads on 15 cores, and the third passed.

======  ==========================  ===========================================  ==========================================
Run     Checkout                    Result                                       Cause and fix
======  ==========================  ===========================================  ==========================================
1       c80b4d7                     SIGNOFF FAIL, 28 passed, clocks failed       port skew in shift: load domain 1.64 ns
                                                                                 from the mean (limit 1.2); bbd70b1
2       bbd70b1, brought to         stopped after electrical failed, every       slew 0.634 ns at a membership SRAM data
        c644f39 (digest only)       other check that had run passed              pin (limit 0.595), from a hold delay
                                                                                 cell; aed7687
3       run 2's build on a clone    SIGNOFF PASS octans: 29 passed, every own
        at aed7687, then 8981a4a    check passed
======  ==========================  ===========================================  ==========================================

``runs/revision_b_layout.rst`` gives the first run's failure and the trials
before it, and ``runs/signoff_2_0_record_1.txt`` and
``runs/signoff_2_0_record_2.txt`` the verdict lines of the first two runs.

The third record run
--------------------

The second run's build (``make gds`` from an empty build folder on the clean
checkout of bbd70b1, 16 minutes, 13 of them the fill) was copied to a new
clean checkout of 3cac9aa. Its first ``make gds`` was stopped in the fill when
that commit's slew margin was seen to leave the miss in place, and the
checkout was brought to aed7687, where ``make gds`` rebuilt only the timing
ECO stage and the GDS (12 minutes), since both commits change the ECO stage's
script alone. The base digest was written from that build and committed (8981a4a),
the checkout was brought to 8981a4a, and ``make signoff`` ran with every
stage up to date: 59 minutes, 48 of them sign-off at 14 threads::

  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=31566 ... cell_area_um2=7.6313e+05 ... power_mw=134.28
    period_ns=8.695 setup_slack_ns=0.43875 hold_slack_ns=0.096381 timed_endpoints=73684

Its own checks all passed, among them:

=========================================  =================================================
Check                                      Result
=========================================  =================================================
``check-utilization-routed``               52.36% of the core less the keep-out
``check-spares``                           171 groups, every kind within 101.9 um of every cell
``base-digest-check``                      the cells and 18 front-end layers match ``eco/base_2_0.digest``
``check-power``, ``check-power-revision-b``  idle 3.1% (target 3.5%), half load 58.0% (target 58.6%)
``check-idle-clocks``                      no gated register clocked at idle, the load gate's 299 included
``check-gating``                           5,741 of 6,151 flops behind a clock gate (93.3%)
``check-scan``                             5,980 of 5,980 flops on four chains of 1,495, 171 spare flops out
``check-root-gates``                       every one of the five root gates' stuck enables changes scan out
``check-gates``                            the load gate passed all 158 load edges that needed it
=========================================  =================================================

``runs/signoff.csv`` was written by that run (commit 0ae5c35). Against the
goals of revision B, setup at slow is +0.439 ns in func and bist (goal
+0.20 ns), with bank 4's read data into ``u_bist.fail[7]`` the worst path
(``runs/worst_paths_2_0.rst``).

Clock report
------------

``make clock-report`` on the record build, with sign-off's parasitics
(``runs/clock_report_2_0.txt``), puts each SRAM's BIST clock within 0.19 ns of
its functional clock at slow: later at 5 of 19 ports, by up to 0.190 ns at
``g_membership[1]``, and earlier at the rest, by up to 0.345 ns. The BIST
comparator's 59 registers arrive at 3.175 to 3.457 ns, and no SRAM's BIST
clock comes more than 0.103 ns after their mean. Sign-off times the compare
paths from the functional clock; membership 1's compare paths have at least
+0.60 ns in func at slow, so its BIST read, 0.190 ns later, keeps about
+0.41 ns (an estimate by difference, not a timing run). In the test mode at
slow, the core's registers arrive at 2.83 to 3.27 ns and the load domain's at
3.61 to 4.24 ns, within sign-off's port skew limit.

The release run
---------------

The release steps ran on the third record run's build as the parts of ``make
release``, so that both runs fitted the working day: ``make release-built``
(every stage up to date, 15 of them, and the GDS equal), then ``make
signoff-run SIGNOFF_FLAGS=--release SIGNOFF_RUN_NAME=signoff-release
SIGNOFF_CORES=10`` beside the record run's own checks, and ``make handoff``
once those had ended. The sign-off took 40 minutes::

  PASS  record       22 of 22 items passed
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off (17 minutes) passed its power and IR reports (drop at 1.25 times
full load 1.46% on VDD and 1.22% on VSS, estimates), the power by branch
below, and the views with their read-back (24 slacks within 5 ps of
sign-off's). Its netlist runs stopped at the first scan shift with delays::

  check-scan-sdf-slow: 0 of 6031 bits differ in every chain; 3 timing check violations
  fall_byte[0]  $setup at 3.898 ns, event at 3.624 ns, short by 88 ps
  fall_byte[3]  $setup at 3.898 ns, event at 3.566 ns, short by 27 ps
  fall_byte[4]  $setup at 3.898 ns, event at 3.610 ns, short by 54 ps

The three flops are the load port's falling-edge capture registers. At time
zero the own-check bench gave ``core_clk`` its first value and drove
``scan_en``, which reached the flops' scan enable 3.6 ns later, just ahead of
the edge that the clock's first value gives their inverted test clock 3.9 ns
later. Revision B brought that clock 0.6 ns earlier in shift, which uncovered
the race. The bench now gives ``core_clk`` its first value 10 ns after time
zero (bed531a, after a first try that delayed ``load_data`` alone and left the
three violations, 759f49c), and the same run on the same SDF then had none.
``make final-netlist-sims`` on the same build at bed531a then passed in 3.4
minutes: scan shift at typical, slow and fast with delays (0 violations),
BIST with delays at all three, and capture of 5,980 bits equal at slow and
fast with none unknown. ``make release`` was not run again as one command
after that fix; the sign-off with ``--release`` above did not read the own
check bench.

Idle power by clock branch
--------------------------

From ``make power-branches`` in the hand-off, against release 1.5's shipped
layout by the same script (idle window of the idle workload, typical corner,
standard cells only):

==============================  ============  ============
Branch at idle                  Release 1.5   Release 2.0
==============================  ============  ============
Always-on gate                  0.862 mW      0.779 mW
Load domain, free-running       0.664 mW      0.263 mW
Load domain, gated part         (none)        0.019 mW
Trunk and hub                   0.336 mW      0.318 mW
BIST gates and their tap        0.320 mW      0.068 mW
All standard cells              2.346 mW      1.752 mW
Share of full load              4.2%          3.1%
==============================  ============  ============

Release 1.5's BIST tap is its ``rest branch``, the tap that fed the eleven
gates beside their SRAMs.
