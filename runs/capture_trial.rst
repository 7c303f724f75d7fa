=====================================
Capture and scan enable on release 1.0
=====================================

The capture mode and the timed ``scan_en`` were first judged on the routed
database of release 1.0, before any layout change. Sign-off ran with the new
constraints (commit 0154e35) on the release 1.0 layout::

   signoff run signoff/octans.toml --only slack,clocks,electrical,sdc,constrained,exceptions \
     -j 8 --out build/signoff-capture-trial

It ended::

   FAIL  slack        71 of 72 items passed, 88 s
           fail setup/shift/slow_1p08V_125C: -0.8901 ns (at least 0), scan_en to
           u_core.g_bank[3].u_lane.delta_s3[5]$_DFF_PN0_/SCE; 133 of 20250 endpoints miss, by 62.16 ns in all
   PASS  electrical   37 of 37 items passed, 88 s
   PASS  clocks       26 of 26 items passed, 164 s
   PASS  constrained  33 of 33 items passed, 164 s
   PASS  sdc          40 of 40 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 165 s

Capture
=======

Capture passed setup and hold at both corners at once. ``make
test-mode-paths`` (``flow/test_mode_paths.tcl``) then sorted its paths by the
test clock branch that reaches each register, with the SPEF of that run:
5,512 core registers, 332 load and 10 load registers on the inverted clock, 86
SPI and 32 SPI registers on the inverted clock, and two lock-up latches. The
worst hold path of each class, in ns:

==============================  ======  ======  ===========================================================  ==============================================
Class                           Slow    Fast    Worst path (fast)                                            What limits it
==============================  ======  ======  ===========================================================  ==============================================
core to load                    0.679   0.196   ``u_reset_control.load_hold`` to                             one short wire into a synchronizer stage,
                                                ``u_load_reset_sync.stage/D``                                against the load branch's 0.13 ns later clock
core to SPI                     20.09   19.97   ``read_hold[0]`` to ``miso_shift[0]/D``                      every core to SPI path ends on the inverted
                                                                                                             clock, which captures half a period later
load to core                    0.452   0.181   ``storage[10][11]`` to ``u_loader.word[11]/D``               FIFO word into the loader, held by the repair
                                                                                                             of func hold (0.1 ns margin)
SPI to core                     0.618   0.195   ``access_data[28]`` to ``reg_write_data[28]/D``              the same, for the SPI access registers
into inverted-clock registers   20.09   19.97   as core to SPI                                               half a period, as above
out of inverted-clock registers 21.02   20.40   ``fall_byte[4]`` to ``word[12]/D``                           half a period
into lock-up latches            0.461   0.159   ``u_load_reset_sync.held`` to ``scan_lockup_1/D``            the latch's own hold window, as in shift
out of lock-up latches          0.997   0.256   ``scan_lockup_0`` to ``fall_byte[1]/SCD``                    the same
load to SPI, SPI to load        none    none                                                                 no path
reset pins                      none    none                                                                 ``rst_n`` is held at 1, so no reset pin moves
whole mode                      0.396   0.130   a lane register into a bank's ``B_MEN``                      a func path, repaired to 0.1 ns
==============================  ======  ======  ===========================================================  ==============================================

Setup had 14.7 ns or more to spare in every class at both corners. The worst
setup of the mode was ``spi_miso`` at 0.521 ns (slow), the same path as in
shift.

It was neither the test clock structure nor a handful of hold paths. The
kit's Liberty gives the scan flops' ``D`` checks no condition on ``SCE``, so
the release 1.0 shift mode had already timed every functional path at the test
clock, and the flow had repaired its hold in shift to the 0.1 ns margin. The
figures of every ``D`` path in capture equal those in shift. What capture adds
are the clock gates' functional enables, and those met too. The test clock
structure also gave no large skew: the tree builder hangs the muxes' ``core_clk``
input on a shallow leaf (0.88 ns at the fast corner, against 1.40 ns at a
register), so the load registers see the test clock 0.01 to 0.13 ns before the
core's mean and the SPI registers 0.00 to 0.02 ns after it; only the
inverted-clock registers come 0.23 to 0.48 ns later, and they capture half a
period away (``runs/clock_report.rst``). So the structure was kept, and the
flow now times and repairs capture in every stage from the tree on. Nothing
but the tree builder's choice of leaf holds that offset small, which the flow's
capture scenes and ``make test-mode-paths`` watch on each layout.

Scan enable
===========

``scan_en`` failed setup by 0.890 ns at the slow corner on 133 endpoints.
Timing-driven placement had strung its 6,518 pins (5,961 scan enable pins and
557 clock gate test enables) on 1,158 ``sg13g2_buf_1`` and ``sg13g2_inv_1``
cells, up to 26 levels deep, with 1.4 to 12.3 ns of insertion at the slow
corner and a slew of up to 1.66 ns (``make scan-enable-report``). The fix is in
the layout flow: the detailed placement stage removes that cone and draws a
tree of at most eight loads a buffer by place (``flow/scan_enable_tree.tcl``).
The first version of that script ran on the nets as the placer left them and
found only 5 pins on the pad's net, so it drew nothing and the flow stopped at
global route with the chain in place. The placer had already inserted the
repeaters during timing-driven global placement. The script now removes every
buffer and inverter of the cone first, restoring each load's polarity. See
``runs/release_1_1.rst`` for the result.
