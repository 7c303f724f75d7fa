Spare cells of release 1.3: placement trials
=============================================

Six layouts were built from the release 1.2 netlist with spare groups, each
from the floorplan to the routed database (``make eco``, 4 threads), before
the group and its placement were settled. Each trial changed one thing that
the one before showed to be wrong. Utilization is ``check-utilization-routed``
over the core less the keep-out, reach is ``make check-spares`` on the routed
DEF, and slack is the flow's own figure at the slow corner in func after its
last repair.

=====  ===================================================  ======  ===========  ==============  ==========
Trial  Change                                               Groups  Utilization  Farthest cell   Slow setup
=====  ===================================================  ======  ===========  ==============  ==========
a      flop, nine gates, three ties, before repair_design   153     (stopped)    (stopped)       (stopped)
b      channel mouths made soft                             153     52.56%       132 um          +0.170 ns
c      placed after repair_design, seven gates              144     52.26%       139 um          +0.326 ns
d      rows within 30 um of a cell covered too              168     52.42%       112 um          +0.228 ns
e      mouths cut round the groups instead of soft          168     52.58%       (not run)       +0.283 ns
f      flop, five gates, two ties, two rows of 17 um        175     52.35%       106 um          +0.174 ns
=====  ===================================================  ======  ===========  ==============  ==========

Trial a stopped in detailed placement: 117 spare cells of nine groups stood
under the partial blockages at the lane channel mouths, and a fixed cell under
a placement blockage fails the placer's check (DPL-0033).

Trial b made the mouths soft and routed, but came out at 52.56%, above the
band, and ``check-spares`` found cells up to 132 um from a spare. The farthest
were buffers that the repairs after the spares had placed, at the east core
edge and by the north membership SRAMs, where the cover had seen no cell.

Trial c placed the groups after ``repair_design``, so that its buffers count,
and shrank the group to a flop, seven gates and three ties. The routed
layout was at 52.26%, but the timing repair of the last stage added buffers
up to 139 um from a spare.

Trial d covered the rows within 30 um of every placed cell as well, which
reached the buffers of the later repairs (112 um at most). Its DEF, with the
soft mouths written as ``SOFT`` and ``PARTIAL`` together, failed the DEF
reader of the own checks (DEFPARS-6543).

Trial e cut each mouth into boxes round its groups instead, with the mouth's
density, and the same groups landed at 52.58%. The spares alone were
unchanged (25,300 um2), so the 0.16 points came from the repairs, which
placed 6,000 um2 more buffers than in trial d.

Trial f took the third tie and two gates out of each group (151 to 125 um2)
and laid the group out in two rows of 17 um, so that every cell of a group
lies within 9 um of its centre. It gave 175 groups at 52.35%, with every kind
within 106.2 um of every standard cell, and became the base of release 1.3
(commit 6cdb9af). Its own checks passed after the clock trace of
``check-idle-clocks`` learned that a spare register's clock is on a tie (it
had stopped on ``spare_000_flop``).

=======================  ======================  ======================
Trial f figure           Release 1.2             Trial f
=======================  ======================  ======================
Standard cell area       740,054 um2             771,123 um2 (21,900 spare)
Global route overflow    4 tracks on 4 edges     6 tracks on 6 edges
Flops behind gates       95.6%                   92.9% (175 spare flops ungated)
Idle power, full load    4.4%                    4.2%
Half load, full load     58.2%                   58.1%
=======================  ======================  ======================

The slack column is the flow's estimate. Sign-off's figures for the chosen
layout are in ``runs/release_1_3.rst``.
