Release 1.4: ECO 1, the packet-error interrupt, in metal
========================================================

Release 1.4 is the routed base of release 1.3 with ECO 1 made in its metal and
via layers: IRQ_ENABLE bit 2 enables an interrupt while STATUS.PACKET_ERROR is
set. The register and eight gates of the change are spare cells of the base,
reconnected, and 26 nets are routed again. No cell is added, moved or
resized.

ECO trials
----------

Three trial ECO layouts were built from the base in a folder of their own
and timed by sign-off (``--only electrical,slack``, and ``-D layout=`` on the
trial folder) before the layout script was committed.

==========================  ===================  ===================================================
Trial                       Worst slow setup     Finding
==========================  ===================  ===================================================
first mapping               +0.015 ns            fanout 9 on ``readout_waiting`` and a reset buffer
taps with room for a load   -0.003 ns            OR beside the read data register missed setup
groups by the base's gate   +0.226 ns            clean, taken for the release
==========================  ===================  ===================================================

The first mapping connected each signal at its source. Two drivers then had
nine loads, one over the kit's limit of eight, so sign-off's electrical check
failed. Each tapped signal now takes the net nearest the spare group, up or
down the signal's buffers, that has room for one more load.

The read-back's OR into read data bit 2 first stood beside the register (an
AND-OR-invert and an inverter, then a multiplexer), 270 um from the base's
``o21ai_1`` that drives that bit. That gate's weak output then drove the whole
wire, and the path from ``reg_address[4]`` missed setup at slow by 3 ps. With
the read-back on the two groups nearest that gate, the spare multiplexer
drives the long wire, and the same path has +0.227 ns, more than the base's
own +0.103 ns, whose small gate drove the wire straight.

Planted mutant
--------------

A copy of the ECO's DEF with the spare multiplexer's inputs swapped (the
register's hold and write data exchanged) was signed off with ``--only
equiv``. The proof failed as it must::

    FAIL  equiv        5 of 6 items passed
        fail registers: 2 of 5997 registers' next states differ from the synthesised netlist:
          u_core.u_control.irq, u_core.u_control.reg_read_data[2]
        note: 1 registers of the synthesised netlist have no partner: u_core.u_control.interrupt_enable[2]
        note: 1 registers of the final netlist have no partner: spare_146_flop

On the real ECO the spare flop is matched to ``interrupt_enable[2]`` and every
item passes.

Record run
----------

A fresh clone of commit 2874d9b, brought to e746d0a before its sign-off
(later commits changed own checks, documents and records, and no input of a
layout stage), with an empty ``build/``, ran ``make signoff THREADS=4``. It
rebuilt the base, found it equal to ``eco/base_1_3.digest``, built ECO 1 on
it, found the ECO's DEF and GDS equal to the digest in their cells and 18
front-end layers, signed off both levels in turn with ``--record``, and ran
the own checks of both layouts::

    SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS octans_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The base's figures equal those of the release 1.3 record run in every digit
but the simulator's run time. ``runs/signoff.csv`` holds both levels' rows
from this run.

=====================================  =====================  =====================
Figure (sign-off)                      Release 1.3 (base)     Release 1.4 (ECO 1)
=====================================  =====================  =====================
Cells added, moved, resized, removed   (none)                 0, 0, 0, 0
Nets rerouted (sign-off's count)       (none)                 30
Setup, worst at slow (func, bist)      +0.103 ns              +0.226 ns
Setup, shift and capture at slow       +0.819 ns              +0.819 ns
Hold, worst (fast)                     +0.105 ns              +0.105 ns
Clock skew, insertion (sign-off)       1.006 ns, 3.174 ns     1.006 ns, 3.175 ns
Full-load power                        133.291 mW             133.297 mW
Static IR drop at full load            1.059%                 1.059%
Logic cells (sign-off count)           29,978                 29,899
Mutants caught, control                90%, 100%              90%, 100%
DRC, LVS                               0, passed              0, passed
=====================================  =====================  =====================

The ECO's layout script counts 26 nets whose pins changed; sign-off counts
30 nets whose wires differ, since the router also moved a few neighbours.
Sign-off's count of logic cells falls by 79 (29,978 to 29,899) with the same
placed cells (44,522), and its cause was not looked into.

New paths
---------

=========================================  ==========  ==========  ==========  ==========
Endpoint, in func                          Setup slow  Setup fast  Hold slow   Hold fast
=========================================  ==========  ==========  ==========  ==========
``u_control.reg_read_data[2]/D``           +0.227 ns   +5.639 ns   +1.690 ns   +0.530 ns
``spare_146_flop/D`` (IRQ_ENABLE bit 2)    +3.142 ns   +6.535 ns   +1.209 ns   +0.414 ns
``u_control.irq/D``                        +6.833 ns   +7.857 ns   +0.807 ns   +0.288 ns
``spare_146_flop/RESET_B`` (recovery,      +6.758 ns   +7.748 ns   +1.098 ns   +0.418 ns
removal)
=========================================  ==========  ==========  ==========  ==========

The worst setup path of the ECO is the base's own, from ``reg_address[4]``
into read data bit 2, now through the spare multiplexer (+0.227 ns, against
+0.103 ns in the base). The BIST compare registers behind the bank SRAMs
follow at +0.226 ns, as in the base. A fix in metal met timing in every mode
at every corner, so the spare plan has no timing finding.

Own checks of the ECO's layout
------------------------------

``make signoff`` ran the own checks on the ECO's layout with the patched RTL
(``eco1-checks``), after those of the base, and every one passed:

===================================  =====================================================
Check                                ECO 1 layout
===================================  =====================================================
Unknown outputs (RTL, netlists)      none after reset, soft reset, BIST and a state packet
Scan shift                           four chains of 1,494 flops, the spares and the ECO's
                                     register outside
Idle clocks                          no gated register clocked in the idle window
Gates' closing (patched RTL)         passes
Clock gating                         92.9% (5,714 of 6,151; the base 5,713)
Power                                idle 4.2%, half load 58.1% of full load
Chip selects                         none at idle or on unused banks at half load
Utilization, keep-out                52.35%, keep-out empty
Spare cells                          every group complete, fixed and tied but the 9 used
                                     cells; free spares' reach 103 to 134 um, reported
===================================  =====================================================

The farthest free NAND and NOR after the ECO are 134 um from the register
file's schedule registers, since the groups nearest them gave theirs to the
ECO. The base's figure (110 um) is not held on the ECO's layout.

Hand-off
--------

``make handoff`` on the same build, which rebuilt nothing, ran on the ECO's
layout. Scan shift, BIST and the capture check passed on the final netlist
without delays and with the SDF of three corners (42,216 of 42,216 cells
annotated, 37 of 108,701 wires unresolved, 0 timing check violations); the
capture compared 5,976 bits, none unknown, equal at slow and fast. The power
and IR reports against release 1.3 follow. The views were built, and their
read-back first stopped on the slack comparison::

    views-check: FAIL build/eco1/signoff-full/report.json names 2 routed DEFs among its inputs, not one

The ECO's sign-off report also names the base's DEF, the start of its frozen
check. The comparison now takes the input that is the given DEF (1b71505),
and ``views-check`` and ``views-check-bad`` ran again on the same build:
every view read back, and the 24 slacks of the views agreed with sign-off
within 5 ps (``views-check: slack PASS``), while the bad inputs still
failed.

==========  ====================  ====================
Workload    Release 1.3, cells    Release 1.4, cells
==========  ====================  ====================
full load   55.390 mW             55.397 mW
half load   34.591 mW             34.598 mW
idle        2.346 mW              2.346 mW
==========  ====================  ====================

SRAM power is unchanged (77.368 mW at full load, estimate). Idle is 4.2% and
half load 58.1% of full load, no chip select is asserted at idle or on an
unused bank at half load, and the drop at 1.25 times full load is 1.42% on
VDD and 1.20% on VSS, as in release 1.3.

Pictures
--------

``routed_layout_1_4.png`` is the routed ECO layout with its grid and wires
(``make routed-picture BUILD=build/eco1`` on the record build), and
``spare_map_eco1.png`` marks the three groups that ECO 1 used and the nets
that it rerouted. The placement picture of the README (``layout.png``) is
the release 1.3 base, whose cells the ECO keeps in place.

Not run
-------

``make release`` (both sign-offs again with ``--release``) was not run, for
want of time in the session. The base was signed off twice from clean
checkouts with equal figures.
