=========================
Own checks on the release
=========================

``make own-checks check-utilization-routed check-keepout`` ran on the closing
layout in the clone of the release run (``release_1_0.rst``): the layout that
a clean checkout of 35b7f7a built, at commit 2d1852f, whose later changes
touch no input of the layout. Parasitics were extracted at the typical
corner. Every check passed:

==========================================  ==================  ======================================
Check                                       Target              Result
==========================================  ==================  ======================================
Scan shift, four chains at 40 ns            every chain         1,491, 1,490, 1,490, 1,490 flops, 0 bits differ
Unknown control outputs after reset         none                none, RTL, synthesized and routed netlists
BIST over SPI on the routed netlist         passes              BIST_RESULT 0x00060000, 5,133 cycles to irq
Flops behind clock gates                    at least 90%        94.0% (5,605 of 5,961)
Idle standard-cell power                    at most 15%         12.0% (6.85 of 57.06 mW)
Half-load core power, SRAMs included        at most 65%         58.5% (78.61 of 134.43 mW)
SRAM chip selects                           none at idle, none  none
                                            on banks 4 to 7 at
                                            half load
Utilization, core less the keep-out         52% within 0.5      51.98%
Keep-out, every layer, fill included        empty               empty
==========================================  ==================  ======================================

The power figures include the kit's typical-only SRAM model and are
estimates. The scan check drives the protocol of the Octans interface
specification (Scan test) with zero-delay cell models; the runs with the
layout's delays are in ``final_netlist_scan.rst``. From the logs::

  power targets: idle standard-cell power is 12.0% of full load (target at most 15%)
  power targets: half-load core power is 58.5% of full load (target at most 65%)
  clock gating: 5605 of 5961 flops behind a clock gate (94.0%), 2 latches not counted
  check floorplan: utilization 51.98 % of the core less the keep-out, target 52.0 +/- 0.5 %
  check keepout: the keep-out is empty on every layer, fill included

The 356 flops behind no gate are 168 on the free core clock and the SPI and
load capture registers, which load on every edge of their clocks.

Before the fix of the power bench's window (commit 2d1852f), the first pass
of the release run measured the half-load job of the workload run twice,
because that run now goes on to a half-load job after a chip reset, and
``check-power`` failed with 19.0% and 100.0%. On the release layout of the
2,640 um die, with the extraction not yet handed to the timer, the same check
had given 11.5% and 57.9% of 125.3 mW.
