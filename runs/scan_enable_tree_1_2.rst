===============================
Scan enable tree kept as drawn
===============================

Review C16 asked that the ``scan_en`` tree stay as the flow draws it. The
trials ran on the release 1.1 RTL in a build folder of their own, judged with
``signoff run --only timing`` on their own output folders, ``make
scan-enable-report`` and ``make test-mode-paths``. The baseline rebuilt the
release 1.1 DEF bit for bit.

First trial: nets held, nothing else
====================================

With every tree net under ``set_dont_touch`` after drawing, the repairs could
no longer pad the tree, and shift hold failed at the 42 registers on an
inverted clock (``u_load_capture.fall_*``, ``u_spi_slave.miso_*``), which take
the falling edge that launches ``scan_en``: -1.84 ns at slow and -0.92 ns at
fast. Release 1.1 had met that hold only through the repairs' padding.

Second trial: late branch
=========================

Those 42 pins now hang on a branch of their own behind a buffer amid them,
and the global route stage puts delay cells before it until their hold
clears the margin by 0.2 ns on the global routes. The same step at the clock
tree stage read the long nets about 0.6 ns slow at fast from placement
estimates and passed there, then failed after routing, so it moved to global
route (+0.301 ns there against +0.339 ns at sign-off).

=========================================  ==================  ==================
Figure (release 1.1 RTL)                   Before              After
=========================================  ==================  ==================
Tree cells                                 1,594               1,182
Depth                                      4 to 18             4 (late branch 9)
Insertion from the pad input, slow         3.02 to 8.58 ns     2.41 to 3.40 ns
                                                               (late 6.03-6.36)
``scan_en`` setup, slow                    +2.795 ns           +7.082 ns
``scan_en`` hold, fast                     +0.280 ns           +0.339 ns
Func setup, slow                           +0.119 ns           +0.076 ns
Global route overflow                      1 on 1 edge         5 on 5 edges
=========================================  ==================  ==================

The func setup drop came from a recovery path to ``u_control.knee[11]``
after placement changed, and no ``scan_en`` path. On the release 1.2 RTL the
same flow gives +0.424 ns (``release_1_2.rst``).
