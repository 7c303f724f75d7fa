=========================
CI trials in a fresh clone
=========================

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
