===============
First placement
===============

The first placement of the full design ran the flow from synthesis to
detailed placement on the units in the work tree on 22 December, with the
functional constraints ``constraints/octans_func.sdc``, in ``make ci-flow``
at four threads. The picture ``first_placement.png`` beside this record was
drawn from the placed DEF by ``flow/image.tcl`` at a width of 600 pixels.

Synthesis
=========

Synthesis gave 36,855 cells, of which 5,958 are registers, and met the core
clock by its own layout estimate but for 10 ps on the DDR load inputs (the
log lines are kept in ``tools/README.rst``).

The cell counts by unit (``make counts``) are below. Forwarding is part of
the lane module and is counted with the lanes. Only registers and clock gates
keep their unit's name in the flat netlist, so each other gate is counted
with the nearest register that it feeds, which makes the split approximate.

============================  ========  =======  =======  ====  =========
Unit                          Estimate  Logic    Buffers  Ties  Logic/est
============================  ========  =======  =======  ====  =========
Lanes and forwarding          18,200    17,774   626      0     0.98
Accept unit                   2,500     2,973    247      0     1.19
State and sequencer           2,200     4,264    450      0     1.94
Adder tree                    1,200     1,057    3        0     0.88
Host side                     2,500     3,424    432      1     1.37
Memory BIST                   1,500     709      27       0     0.47
Control                       2,900     4,274    458      0     1.47
Clock gates and muxes         ..        54       20       0     ..
Total                         31,000    34,529   2,263    2     1.11
============================  ========  =======  =======  ====  =========

The state and sequencer unit is nearly twice its estimate and control half
as much again. These are the units' own figures and are left to their owners.

Core size
=========

The floorplan sizes the core from the synthesized cell area times a growth
for scan flops and repair buffers. With the first guess of 1.12, the macro
columns set a core of 1919 um and the placed design came to 53.2 %. The placed
cells were 1.23 times the synthesized area (577,268 um2 to 707,498 um2), so
the growth was set to 1.22 and the flow run again. The second column is from
the last run of this record, after the constraints had gained a bound on
``scan_out``.

===================================  ==============  ==============
Figure                               growth 1.12     growth 1.22
===================================  ==============  ==============
Die                                  2640 um         2660 um
Core                                 1919 x 1920 um  1940 x 1943 um
Standard cells after placement       707,498 um2     707,915 um2
Utilization, core less keep-out      53.2 %          52.0 %
Setup WNS, func and bist             0.000 ns        0.000 ns
Worst hold slack, ideal clocks       -0.614 ns       -0.615 ns
===================================  ==============  ==============

Timing
======

Timing is at slow_1p08V_125C with the constraints' 5 % derates and 3 %
setup uncertainty, ideal clocks and placement parasitics. After global
placement the accept unit's threshold product missed by 0.649 ns::

  gpl: WNS -0.649 ns, beyond -0.435 ns (5 % of 8.695 ns)
    -0.649  core_clk   u_core.u_accept.exponent_s4[3]$_DFFE_PP0P_   u_core.u_accept.threshold_s5[22]$_DFFE_PP0P_

``repair_timing`` after the first legalization closed it. The worst setup
slack by path group after detailed placement, the same in func and bist::

  asynchronous 0.116, core_clk 0.329, spi_clk 1.004, path 1.737, load_clk 3.066

The worst hold slack is into the membership SRAMs from the loader. It is left
to hold repair after the clock tree, since the clocks are still ideal.

Scan and strips
===============

All 5,958 flops were swapped for scan flops, and the four chains hold 1490,
1490, 1489 and 1489 flops. Chain 0 carries the two small clock sources and
changes domain twice (SPI to load, load to core), each time through a lock-up
latch. The west strip holds the 62 cells of the load capture and status pins,
the north strip the 209 cells of the SPI slave and reset control.

Equivalence
===========

The synthesized netlist and the netlist of the placed layout (scan flops,
chains, lock-up latches and repair buffers) were each proved equal to the RTL
(``make equivalence`` and ``make equivalence-layout``), the placed one with
``scan_en`` held low and the scan outputs left out of both designs.

What failed or was not checked
==============================

* ``make check-constraints`` fails, so ``make ci-flow`` fails. The scan input
  of the first flop of each chain is an unconstrained endpoint in func and
  bist, because ``scan_in`` carries only a ``set_max_delay`` and no input
  delay. In the first run the four scan outputs were unconstrained too, and
  ``signoff run --early`` on that DEF failed ``constrained`` for them. The
  constraints have bounded ``scan_out`` since.
* Tie repair named the lock-up latches' tie cells after the latches
  (``scan_lockup_1_9293``), so the constraints' ``scan_lockup_*`` also
  matched tie cells. Each latch now has a tie cell of its own
  (``scan_tie_N``) under dont_touch, which tie repair leaves whole.
* The clock tree, global routing (and so overflow) and DRC are not reached
  by this flow yet. Hold is not judged before the clock tree.
