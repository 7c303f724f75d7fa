=============================
Clock gating of release 1.2
=============================

The RTL of the release 1.2 clock gating (commit 5e5d48c) was taken through
the flow twice on the release 1.1 floorplan before the release run. Each
layout was judged with sign-off's timing checks on its own output folder
(``signoff run ... --only slack,electrical,...``) and with ``make
check-power``, ``make check-idle-clocks`` and ``make power-branches``.

Bench
=====

The locked bench passed all twelve runs on the new RTL unchanged (``make
sim``: workload, idle, collisions, extremes, two_jobs, halt, resets,
load_port, spi, bist, soft_reset, random_start), and sign-off's bench and
coverage passed (17 and 3 items).

First layout: gates moved by the tree builder
==============================================

The first layout placed the always-on, host, run and BIST controller gates in
the grid at the hub beside the lane and membership gates. Timing met, and
idle power fell to 4.7% of full load::

   PASS  slack        72 of 72 items passed
   figures: period_ns=8.695 setup_slack_ns=0.23708 hold_slack_ns=0.12524
   power targets: idle            2.672 mW ...
   power targets: idle standard-cell power is 4.7% of full load

The DEF showed the gates far from the hub, though: lane 0's gate at (940,
1659) um against a hub at (1395, 1317) um, the always-on gate at (1201, 1841)
um. A probe of the clock tree stage printed each gate's place before and
after ``clock_tree_synthesis`` and showed that the tree builder moves every
clock gate towards its registers (lane gates 300 to 900 um away). Release 1.1
had the same fault on a smaller scale: lane 0's gate stood 160 um from the
hub. With the gates made firm after legalizing, the same probe kept all of
them on their grid (review C17).

Second layout: gates held at the hub
=====================================

=========================================  ===============  ===============  ===============
Figure                                     Release 1.1      First layout     Gates held
=========================================  ===============  ===============  ===============
func setup at slow (sign-off)              +0.119 ns        +0.237 ns        +0.354 ns
hold at fast (sign-off)                    +0.133 ns        +0.125 ns        +0.100 ns
global route overflow                      1 on 1 edge      5 on 4 edges     4 on 4 edges
idle standard cells                        6.860 mW         2.672 mW         2.379 mW
full load standard cells                   56.962 mW        56.651 mW        55.448 mW
idle against full load (target 6%)         12.0%            4.7%             4.3%
half-load core against full load           58.5%            58.3%            58.2%
gated registers clocked at idle            (no check)       0                0
=========================================  ===============  ===============  ===============

Func setup did not fall below release 1.1's margin. The clock report of the
second layout (with the SPEF of its sign-off run) gives the core domain 3.13
to 3.94 ns at slow, mean 3.33 ns, with every gated branch's mean between 3.27
and 3.41 ns, so the tree builder balanced the branches below the gates. The
always-on branch spreads most (3.13 to 3.94 ns), because its 119 registers lie
in the north strip, beside the FIFO and at the hub.

At idle the second layout spends its 2.38 mW on the always-on branch (0.88
mW, of which 0.38 mW is its registers' clock pins), the load domain (0.66
mW), the trunk and the hub's taps (0.34 mW) and the tap that feeds the eleven
BIST clock gates beside their SRAMs (0.33 mW). Every other branch draws under
3 uW. The last two could be cut further by hanging the BIST clock gates below
the BIST controller gate, at the cost of a second gate level on the BIST
paths, which this release does not take.

Equivalence
===========

``make equivalence`` passed on the synthesized netlist. ``make
equivalence-layout`` on the placed netlist ended with no answer after 432 s
(``INCONCLUSIVE (exit 2): no-proof no relation between the registers was
found; name the reset``). With the reset named in the job (``rst_n`` low for
four ticks) it passed in 15 s, and the job keeps that setting.
