===========================
Scan on the final netlist
===========================

Closing layout
==============

``make handoff`` ran the scan check on the layout netlist of the closing
layout in the clone of the release run (``release_1_0.rst``, layout of commit
35b7f7a), without delays and with an SDF of each corner written by
``checks/sdf.tcl`` from the routed DEF and sign-off's SPEF of the same layout
(cell delays, wire delays and timing checks; the SRAMs at their pins, with the
functional clock-to-output arcs copied onto the BIST clocks as an estimate).
The bench drives the protocol of the Octans interface specification (Scan
test) at 40 ns, with a walking one and 0011 before and after one capture
clock, and compares every bit out.

========================  ==================================  ================================  ===========
Run                       Delays                              Bits that differ (chains 0 to 3)  Violations
========================  ==================================  ================================  ===========
``check-scan``            none                                0, 0, 0, 0                        not checked
``check-scan-sdf-typ``    SDF at typ                          0, 0, 0, 0                        0
``check-scan-sdf-slow``   SDF at slow                         0, 0, 0, 0                        0
``check-scan-sdf-fast``   SDF at fast                         0, 0, 0, 0                        0
========================  ==================================  ================================  ===========

The chains hold 1,491 (with 2 lock-up latches), 1,490, 1,490 and 1,490
flops, and the walking one came out after 1,490 clocks on each. Every SDF was
annotated in full but for 41 wire entries on cells that the layout netlist
leaves out (bond pads and antenna diodes)::

  359.700 us  scan: chain 1: walking one out after 1490 clocks, 1490 expected, 0 of 6011 bits differ, 0 of them after the capture, 25 captured bits unknown
  359.700 us  scan: CHECK PASS
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
  checks: SDF annotated 41854 of 41854 cells, 153094 of 153094 paths, 106390 of 106439 wires (41 unresolved), 119919 of 119919 timing checks

The hold failures of the first flops of chains 1 to 3, which the sections
below found on the release layout of the 2,640 um die, are gone: the flow now
repairs hold in the shift mode, and put delay cells between each ``scan_in``
pad and its chain head (``shift_closure.rst``). The captured bits are not
predicted, and the unknown ones among them are not explained.

Release layout of the 2,640 um die
==================================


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

All runs below are on the release layout (``build/flow/final.def``) with
sign-off's parasitics of the same layout (``build/signoff-release``).

========================  ============================================  ===========================================  ==================
Run                       Delays                                        Bits that differ (chains 0, 1, 2, 3)         Timing violations
========================  ============================================  ===========================================  ==================
``check-scan``            none (kit models without specify blocks)      0, 0, 0, 0 (pass)                            not checked
``check-scan-sdf-typ``    SDF at typ, cells, pads, SRAM pins and wires  0, 126, 250, 250 (fail)                      3
``check-scan-sdf-slow``   SDF at slow                                   0, 250, 250, 250 (fail)                      0
``check-scan-sdf-fast``   SDF at fast                                   0, 0, 126, 126 (fail)                        0
========================  ============================================  ===========================================  ==================

In every run the walking one came out after 1,487 clocks on every chain, and
every SDF was annotated in full but for the 34 wire entries on the bond pads
and antenna diodes. The typical run::

  358.980 us  scan: FAIL chain 1: clock 4483 before the capture, scan_out 1, expected 0
  358.980 us  scan: chain 1: walking one out after 1487 clocks, 1487 expected, 126 of 5999 bits differ, 125 of them after the capture, 19 captured bits unknown
  358.980 us  scan: chain 2: walking one out after 1487 clocks, 1487 expected, 250 of 5999 bits differ, 249 of them after the capture, 44 captured bits unknown
  [tchk] timing checks (report-only, unit 1ps): 3 violation(s) on 3 instance(s)

Cause of the lost bits
----------------------

The bits are lost at the first flop of chains 1 to 3, on hold from the
``scan_in`` pad. The bench changes ``scan_in`` 1, 5 or 9 ns after each rising
edge in turn. A bit is lost exactly when ``scan_in`` changes at 1 ns, which
is one clock in three and two clocks in four of the 0011 stream, so about one
bit in six of that stream (250 of 1,495). Chain 1 at typ and chains 2 and 3 at
fast lose the bits of one direction only (126). The bit at clock 4483 is the
only bit of the stream before the capture that is compared. The counts after
the capture match this pattern, so no bit is seen lost by the capture
itself.

A probe on the first flops in the typical run shows the race, for example at
the rising edge of ``core_clk`` at 179,460 ns, when the bench set ``scan_in``
at 179,461 ns:

=====  ==============================================  ===================  =================
Chain  First flop                                      ``SCD`` changes      ``CLK`` rises
=====  ==============================================  ===================  =================
1      ``u_core.g_bank[2].u_lane.excess_s8[7]``        +1.439 ns (rise)     +1.934 ns
2      ``u_core.g_bank[5].u_lane.member_s8``           +1.190 ns (rise)     +1.953 ns
3      ``u_core.g_bank[0].u_lane.excess_s7[18]``       +1.204 ns (rise)     +1.914 ns
=====  ==============================================  ===================  =================

The new bit reaches ``SCD`` 0.5 to 0.8 ns before the flop's clock edge, more
than the setup time of ``sg13g2_sdfrbpq_1`` (0.34 ns), so the flop takes it
one clock early and the simulator reports no violation. On chain 1 a falling
``scan_in`` reaches ``SCD`` at +1.775 ns, 0.16 ns before the edge, inside the
cell's negative hold time (-0.30 ns), so the old bit is kept. The clock
reaches these flops through the trunk, a lane clock gate
(``u_core.g_bank[N].u_lane_clock_gate.u_cell``) and four buffer levels, while
``scan_in`` goes from the pad to ``SCD`` without a cell. Chain 0 is safe
because its first flop takes ``scan_in`` on the falling edge.

This is a hold failure of the layout in shift mode. Sign-off's shift timing
of the release run already reports it (``hold/shift`` fails at every
corner), and a timing run of the layout with the current
``constraints/octans_shift.sdc`` (typ, slow, fast, propagated clocks) finds
these three paths and no other hold failure (the total negative hold slack
is their sum at each corner) and no setup failure in shift mode:

=================  ==============================================  =========  =========  =========
Path               Endpoint (``SCD``)                              typ (ns)   slow (ns)  fast (ns)
=================  ==============================================  =========  =========  =========
``scan_in[1]``     ``u_core.g_bank[2].u_lane.excess_s8[7]``        -1.416     -2.218     -0.949
``scan_in[2]``     ``u_core.g_bank[5].u_lane.member_s8``           -1.772     -2.733     -1.219
``scan_in[3]``     ``u_core.g_bank[0].u_lane.excess_s7[18]``       -1.711     -2.625     -1.182
``scan_in[0]``     ``u_core.u_spi_slave.miso_shift[23]`` (fall)    17.871     16.775     18.534
=================  ==============================================  =========  =========  =========

The setup slack of the same three paths is 29 ns or more, and the worst
shift-mode setup slack is 0.451 ns at slow. The flow must add about 2.8 ns of
hold delay at slow (1.3 ns at fast) between ``g_scan[1..3].u_pad_in/p2c`` and
the ``SCD`` pins above, for example by repairing hold with the shift
constraints as one of its scenes.

The three timing check violations of the typical run are setup checks on
``u_core.u_spi_slave.miso_shift[7]``, ``[14]`` and ``[27]`` at 2.035 ns,
against a clock edge at 2.28 ns that is the inverted SPI clock settling from
unknown at time zero. They come before the first real clock edge and are an
artefact of the start of the simulation. They still fail the run and are
open.

Still open
----------

- All three SDF runs fail until the three ``scan_in`` paths are repaired in
  the layout. They must be run again on the repaired layout.
- The three setup violations at 2 ns of the typical run.
- Captured bits are not compared, so the capture is checked only for
  losing no shift. The unknown captured bits (20 to 102 a chain) are not
  explained.

Repeat
======

::

  make BUILD=BUILD_DIR check-scan
  make BUILD=BUILD_DIR SDF_SPEF_DIR=build/signoff-release/parasitics check-scan-sdf

The SDF runs need ``SIM_SDF``, ``SIM_TIMING_FLAGS``, ``SIM_SDF_SUMMARY`` and
``SIM_TIMING_SUMMARY`` from the tool include. The logs are
``build/checks/scan/shift.log`` and ``shift_CORNER.log``.
