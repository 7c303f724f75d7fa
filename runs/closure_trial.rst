======================
Closure sign-off trial
======================

Before the run from a clean checkout, one whole sign-off run judged the
closing layout (``closure_layout`` in ``runs.csv``: the 2,680 um die, the
soft reset sequencer, the six-scene repair) from a copy of commit f3df156 in
a folder outside the project's usual place, with ``signoff run
signoff/octans.toml -j 8 -D layout=...``. That copy had the bench of that
commit, before the soft reset and random start runs. It took 42 minutes and
ended::

  SIGNOFF FAIL octans (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Record failed because the run was not recorded, and its figures moved with
the new die and the closed shift mode (for example ``hold_slack_ns`` 0.130,
recorded as -2.833). Lock was not applicable because that folder has no
specification lock beside it. Every other check passed, the shift mode's
slack included::

  PASS  slack        57 of 57 items passed, 1227 s
  PASS  lvs          25 of 25 items passed, 1072 s
  PASS  drc          3 of 3 items passed, 2517 s
  PASS  ir           2 of 2 items passed, 2005 s
  PASS  goals        5 of 5 items passed, 0 s

==================================  ======================  ======================
Figure                              release_signoff         closure trial
==================================  ======================  ======================
Die                                 2,640 um                2,680 um (aspect 1.0)
Setup slack, worst mode (slow)      0.061 ns                0.242 ns
Hold slack, worst mode (fast)       -2.833 ns (shift)       0.130 ns
Shift setup (slow)                  0.452 ns                0.521 ns
Power, full-load workload           134.4 mW                135.3 mW (estimate)
Static IR drop                      1.04%                   1.07% (12.8 mV)
Synthesized cells                   31,412                  31,468
Placed cells                        43,749                  43,813
Sign-off utilisation (core box)     53.2%                   51.1%
DRC markers                         0                       0
==================================  ======================  ======================

Sign-off's utilisation counts the core's bounding box. Over the core less the
keep-out the same layout gives 51.98% (``make check-utilization-routed``).
Three mutants survived, against a bar of four: the load hold's clear in the
release step of the reset sequencer stuck at its own value 0, which changes
nothing and which the mutant proof did not decide; a bank's read enable left
on while the S2/S8 bypass is taken, whose read word no output uses; and the
BIST membership comparator stuck off.
