===========================
Scan on the final netlist
===========================

The scan check ran on the layout netlist written from ``build/flow/final.def``,
the layout of the ``release_signoff`` run. The chain report is the flow's
``build/flow/scan_chains.txt`` of the same layout. The bench drives the
protocol of the Octans interface specification (Scan test) at 40 ns, with a
walking one and 0011 before and after one capture clock, and compares every
bit out with the stream.

======  =============  ===================  ============  ================
Chain   Flops          Lock-up latches      Shift clocks  Bits compared
======  =============  ===================  ============  ================
0       1,488          2                    1,487         5,998
1       1,487          0                    1,487         5,999
2       1,487          0                    1,487         5,999
3       1,487          0                    1,487         5,999
======  =============  ===================  ============  ================

Chain 0 starts with the falling-edge flops of the SPI output register, so it
takes one clock fewer than it has flops, and the bit after the capture is
skipped on it.

Results
=======

=====================  ============================================  ==========================================
Run                    Delays                                        Result
=====================  ============================================  ==========================================
``check-scan``         none (kit models without specify blocks)      pass, 0 bits differ on every chain
``check-scan-sdf-typ`` SDF at typ, cells, pads, SRAM pins and wires  fail, 126 to 250 bits differ on chains 1-3
slow and fast          SDF at slow and fast                          not run
=====================  ============================================  ==========================================

The zero-delay run::

  358.980 us  scan: chain 0: walking one out after 1487 clocks, 1487 expected, 0 of 5998 bits differ, 0 of them after the capture, 56 captured bits unknown
  358.980 us  scan: chain 3: walking one out after 1487 clocks, 1487 expected, 0 of 5999 bits differ, 0 of them after the capture, 86 captured bits unknown
  358.980 us  scan: CHECK PASS

The SDF was written by ``checks/sdf.tcl`` from the layout with sign-off's
typical parasitics (``typ_1p20V_25C.spef`` of ``build/signoff-release``). All
41,797 cells, 151,682 paths and 119,717 timing checks were annotated, with
wire delays. The 34 wire entries left over end on the bond pads and antenna
diodes, which have no model. The SRAMs run their functional model and are
timed at their pins. In that run the walking one still came out after 1,487
clocks on every chain, but chains 1 to 3 lost bits::

  358.980 us  scan: FAIL chain 1: clock 4483 before the capture, scan_out 1, expected 0
  358.980 us  scan: chain 1: walking one out after 1487 clocks, 1487 expected, 126 of 5999 bits differ, 125 of them after the capture, 19 captured bits unknown
  358.980 us  scan: chain 2: walking one out after 1487 clocks, 1487 expected, 250 of 5999 bits differ, 249 of them after the capture, 44 captured bits unknown
  [tchk] timing checks (report-only, unit 1ps): 3 violation(s) on 3 instance(s)

The three timing check violations are setup checks on SPI flops of chain 0 at
2 ns, when the bench first sets ``test_mode``, before the test starts. Chain 0
passed. No violation was reported near clock 4483 or after the capture, so
the cause of the lost bits on chains 1 to 3 is not known. It is open, and the
result stands as a failure.

Repeat
======

::

  make BUILD=BUILD_DIR check-scan
  make BUILD=BUILD_DIR SDF_SPEF_DIR=build/signoff-release/parasitics check-scan-sdf-typ

The SDF runs need ``SIM_SDF``, ``SIM_TIMING_FLAGS``, ``SIM_SDF_SUMMARY`` and
``SIM_TIMING_SUMMARY`` from the tool include. The logs are
``build/checks/scan/shift.log`` and ``shift_typ.log``.
