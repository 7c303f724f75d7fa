==========================
Own checks on the release
==========================

``make own-checks`` ran on the layout of ``release_signoff``
(``build/flow/final.def``, parasitics extracted at the typical corner). The
first attempt stopped at the scan check, which did not follow the chains
through the new AND gates before the ``scan_out`` pads, and then at the power
check, whose four-state RTL run failed on assertions that fired on unknown
values before the first reset. Both were fixed (the checker follows the gate,
and an assertion now fails only on a violation that is known to hold), and
every check passed:

==========================================  ==================  ===================
Check                                       Target              Result
==========================================  ==================  ===================
Scan shift, four chains at 40 ns            every chain         1,488, 1,487, 1,487, 1,487 flops, pattern matches
Unknown control outputs after reset         none                none, RTL, synthesized and routed netlists
BIST over SPI on the routed netlist         passes              BIST_RESULT 0x00060000
Flops behind clock gates                    at least 90 %       94.2 % (5,605 of 5,949)
Idle standard-cell power                    at most 15 %        11.5 % (5.50 of 47.90 mW)
Half-load core power, SRAMs included        at most 65 %        57.9 % (72.5 of 125.3 mW)
SRAM chip selects                           none at idle, none  none
                                            on banks 4 to 7 at
                                            half load
==========================================  ==================  ===================

The power figures include the kit's typical-only SRAM model and are
estimates. Before synthesis inferred clock gates, the same check on an
earlier layout gave 50.8 % of flops gated and an idle power of 32.9 % of full
load::

  power targets: idle standard-cell power is 11.5% of full load (target at most 15%)
  power targets: half-load core power is 57.9% of full load (target at most 65%)
  clock gating: 5605 of 5949 flops behind a clock gate (94.2%), 2 latches not counted
