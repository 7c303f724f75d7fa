Revision B layout: trials
=========================

Revision B (release 2.0) was laid out from synthesis of its new RTL with the
outline, pads, grid, macro places and keep-out of release 1.3. Every trial
ran at 4 layout threads, either as ``make gds`` in the working build or as
the stage scripts on a copy of one checkpoint. The slack, hold and
utilization columns are the flow's own figures after its last repair and
``check-utilization-routed`` on the routed DEF.

Synthesis of the revision B RTL (commit 7056424) gave 29,945 logic cells,
1,589 buffers and 2 ties by ``scripts/cell_counts.py``, 31,536 in all, where
the same script gives release 1.3's netlist 29,978, 1,589 and 2 (31,569). The
release 1.3 record gives 31,599 for its synthesis. Synthesis reports 523
clock gates for 2,312 register bits and 5,980 registers (5,976 in release
1.3).

First layout
------------

The first layout put the 24 root-level gates at the hub before global
placement, with the eleven BIST clock gates among them, repaired setup to
0.30 ns and kept the spare groups off the wires of the 600 worst register
paths at placement. Two gates in the outer columns of a six-column block
stood under the lane channel mouths' partial blockages, and detailed
placement stopped (DPL-0033); a block of four columns fits the spine.

Its global route stage met func at slow with +0.343 ns, but shift and capture
missed by 0.315 ns at ``spi_miso``::

  u_core.u_always_on_clock_gate.u_cell/GCLK   22.353
  clkbuf_8_0__f_u_core_u_always_on_clock_gate_gated_clk/X  23.777
  u_core.u_spi_clock_mux.u_cell/X             24.137
  u_core.u_spi_slave.miso_bit$_DFF_PN0_/CLK   25.019
  spi_miso (out)                              29.115   slack -0.315

The tree builder had put a chain of single-load buffers before the test clock
muxes, balancing their inputs against the core's registers, whose latency
rose from 3.08 to 4.85 ns (release 1.3) to 3.96 to 4.85 ns. Its ``-max_skew``
of 0.3 and 0.6 ns gave the same tree. Taking the chain's small buffers out
after the tree met shift (+0.413 ns at global route) in that layout, but a
later layout had a chain of larger buffers there and missed by 0.037 ns, so
the muxes are now held off the always-on branch while the trees are built
and driven by a spur of their own (commit f7e6c1d).

Utilization
-----------

The first routed layout came out at 52.69%, over the specification's 52.5%
ceiling, with 12,800 um2 more cells than release 1.3: 5,600 um2 of hold delay
cells and 6,600 um2 of cells that global route's repair sized up, since it
sized all cells together for the 0.30 ns margin. Trials from one placed
database:

=========================  ===========  ===========  ==========  =========
Global route repair        Hold margin  Utilization  Setup slow  Hold fast
=========================  ===========  ===========  ==========  =========
all cells, 0.30 ns         0.10 ns      52.69%       +0.304 ns   +0.108 ns
all cells, 0.05 ns         0.10 ns      52.63%       +0.322 ns   +0.120 ns
all cells, 0.15 ns         0.10 ns      52.58%       +0.299 ns   +0.105 ns
failing paths, 0.30 ns     0.10 ns      52.51%       +0.336 ns   +0.112 ns
failing paths, 0.30 ns     0.05 ns      52.32%       +0.330 ns   +0.072 ns
=========================  ===========  ===========  ==========  =========

The last was taken (commit f89f35b: repair of failing paths alone at global
route, hold to 0.05 ns).

Spare reach and the SRAM clocks
-------------------------------

``check-spares`` then found a repair buffer before the ``done`` pad 115.4 um
from the nearest spare NAND, and in the next layout a buffer before
``scan_out[2]`` at 112.9 um. Both stood at the core edge where no cell had
been at placement. The groups now also cover each signal pad's core pin and
the rows within 40 um of a cell (was 30).

The layout with the spur met shift (+0.299 ns) but func fell to +0.234 ns on
the membership SRAMs' read data into the BIST comparator
(``g_membership[2]`` to ``u_bist.group_fail[2][9]``). The tree builder had put
six small buffers between the centre tap and the membership gate, so the
SRAMs' clock arrived at 3.50 ns and the comparator's at 2.82 ns. Sign-off's
slack check on that layout read +0.249 ns in func and +0.307 ns in shift at
slow, within 0.015 ns of the flow. Taking the single-load chains out before
the membership and BIST clock gates gave:

==========================  ==========  ==========
Figure (flow)               Before      After
==========================  ==========  ==========
Setup at slow, func/bist    +0.234 ns   +0.548 ns
Setup at slow, shift        +0.299 ns   +0.291 ns
Hold at fast                +0.107 ns   +0.105 ns
Utilization                 52.28%      52.39%
Farthest cell to a spare    within 110  100.2 um
==========================  ==========  ==========

That layout was built again by ``make gds`` from commit f7e6c1d with the
same figures, and its digest was committed (c80b4d7).

First record run
----------------

A clean checkout of c80b4d7 ran ``make signoff`` (``runs/signoff_2_0_record_1.txt``).
Every check of sign-off passed but one::

  FAIL  clocks       25 of 26 items passed
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6388 ns (at most 1.2),
        u_core.u_load_capture.fall_valid$_DFF_PN0_/CLK at 4.84, mean 3.201;
        167 of 5980 port registers over

In shift every flop is a port register, since ``scan_en`` reaches its scan
enable pin, and the load domain's 172 flops came 1.2 to 1.6 ns after the
core's, which sign-off's own clock table put at 2.94 to 3.22 ns for the
middle 80%. In shift the load domain is clocked from the always-on gate
through the spur and the load clock mux: the tree builder's three buffers
between the centre tap and the always-on gate (0.42 ns), the always-on gate
and six spur buffers (1.17 ns), and a load tree of eight levels (1.43 ns).
Its verdict was ``SIGNOFF FAIL octans (not signed off): 28 passed; failed:
clocks``, with setup at +0.303 ns and hold at +0.103 ns, the goals of +0.20 ns
met, DRC and LVS clean. The always-on gate now takes its clock from the tap, the spur's
buffers stand 450 um apart, and single-load chains before the load domain's
leaf buffers and gates go too (commit bbd70b1). With the placement estimate
after the tree, in shift at slow:

=====================================  =================  =================
Clock pin arrival                      c80b4d7            bbd70b1
=====================================  =================  =================
core lanes and sequencer, median       3.33 ns            3.33 ns
load domain, median                    4.67 ns            4.07 ns
load domain, latest                    4.70 ns            4.11 ns
=====================================  =================  =================

After the last repair the flow read +0.407 ns at slow in func, +0.640 ns in
shift, +0.099 ns of hold at fast and 52.35% utilization.

Not run
-------

The trials' own checks and sign-off were not run, except the slack check
named above. ``-useful_skew`` of 0.3 and 0.6 ns in the tree builder gave a
tree equal to the one without it, and was not kept.
