Release 1.3: spare cells in the base
====================================

Release 1.3 is release 1.2 with 175 groups of spare cells placed after global
placement, and the first layout that is signed off as the base of a metal-only
change. The RTL, the testbench and the workloads are unchanged.

Record run
----------

A fresh clone of commit 00e18ac with an empty ``build/`` (a link to a folder
of its own) ran ``make signoff THREADS=4``, which rebuilt every stage to the
sealed and filled GDS, signed it off with ``--record`` and ran the own checks,
the routed utilization and keep-out checks, ``check-spares``,
``base-digest-check`` and the worst paths. It took 87 minutes, 13 of them in
the GDS fill and 62 in sign-off, on a machine shared with other runs.

::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base digest: the cells and 18 front-end layers match eco/base_1_3.digest
    spare cells: every group is complete, fixed and tied, and every cell has each kind of spare within reach
    check floorplan: utilization 52.35 % of the core less the keep-out, target 52.0 +/- 0.5 %
    clock gating: 5713 of 6151 flops behind a clock gate (92.9%), 2 latches not counted
    power targets: idle standard-cell power is 4.2% of full load (target at most 6%)
    power targets: half-load core power is 58.1% of full load (target at most 65%)

The recorded figures are in ``runs/signoff.csv`` (rows ``octans``), committed
from that clone.

Hand-off
--------

``make handoff`` then ran on the same build, which rebuilt nothing. Scan
shift through all four chains and BIST passed on the final netlist without
delays and with the SDF of the slow, typical and fast corners (42,216 of
42,216 cells annotated, 37 of 108,701 wires unresolved as before, 0 timing
check violations). The capture check, now after a chip reset and BIST
(C19), captured 5,976 bits, none unknown, equal without delays and at slow
and fast. The views and their read-back passed. The power reports failed at
once::

    power reports: FAIL signoff/octans.toml gives no [power] sources.VDD

The feed points had moved to the shared configuration, which the report did
not read. After the fix (e746d0a) ``make power-reports`` ran on the same build:

==========  =========  =========  =========  =========  ======  ======
Workload    Cells mW   Clock mW   SRAM mW    Core mW    VDD mV  VSS mV
==========  =========  =========  =========  =========  ======  ======
full load   55.390     12.821     77.368     132.758    13.60   11.50
half load   34.591     9.585      42.596     77.187     8.89    8.67
idle        2.346      1.325      0.002      2.349      1.01    0.90
==========  =========  =========  =========  =========  ======  ======

Idle standard-cell power is 4.2% of full load, half-load core power 58.1%,
no chip select at idle or on an unused bank at half load, and the drop at
1.25 times full load 1.42% on VDD and 1.20% on VSS (limit 2%). SRAM figures
rest on the kit's typical-only model and are estimates.

Against release 1.2
-------------------

======================================  ====================  ====================
Figure (sign-off unless named)          Release 1.2           Release 1.3
======================================  ====================  ====================
Setup, func at slow                     +0.424 ns             +0.103 ns
Setup, shift and capture at slow        +0.722 ns             +0.819 ns
Hold, worst (fast)                      +0.111 ns             +0.105 ns
Standard cell area (sign-off)           740,054 um2           762,741 um2
Utilization, core less the keep-out     51.76%                52.35%
Placed cells                            43,076                44,522
Flops behind clock gates                95.6%                 92.9%
Idle standard-cell power, full load     4.4%                  4.2%
Half-load core power, full load         58.2%                 58.1%
Full-load power (sign-off workload)     133.5 mW              133.3 mW
Static IR drop at full load             1.04%                 1.06%
Global route overflow                   4 tracks on 4 edges   6 tracks on 6 edges
======================================  ====================  ====================

The worst setup path moved. In release 1.2 it ran from a bank SRAM into the
loader's read-out register. In release 1.3 it runs from the SPI slave's
``reg_address[4]`` through the register file's read multiplexer into
``u_control.reg_read_data[2]`` (+0.103 ns), and the bank and membership
SRAMs into the BIST compare registers follow at +0.226 to +0.346 ns. The read
multiplexer ends in a small ``o21ai_1`` in the spine whose output runs 270 um
north to the read data register, which the spare groups' fixed places pushed
a little further from it than in release 1.2. The 175 spare flops count as
ungated flops, which takes the gating share from 95.6% to 92.9%.

What was not run
----------------

``make release`` on the record build (the second sign-off, with ``--release``,
and a rebuild check) was not run for this release, so that the sign-off of
releases 1.3 and 1.4 from one clean checkout could run in the time left. The
layout of 1.3 is rebuilt, compared with its digest and signed off again by
that run (``runs/release_1_4.rst``).
