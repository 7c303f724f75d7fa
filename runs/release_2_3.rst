Release 2.3: release 2.2 without the supply vias in the vdd pads
================================================================

Release 2.3 has the RTL, constraints, testbench and layout of release 2.2
but for six TopVia2 arrays that the grid step drew inside the vdd pads.
Release 2.2's GDS breaks the kit's TV2.a and TV2.b rules there, which
sign-off's DRC does not judge.

The fault
---------

Release 2.2's layout was rebuilt from its commit (beaab29) on a new machine
with 4 layout threads, and ``make base-digest-check`` found it equal to
``eco/base_2_2.digest``. On that GDS (``build/flow/octans.gds``) the kit's
``run_drc.py``, with the main deck and the extra rules, on a window of 200 by
380 um cut round the north vdd pad at x = 1,559 um, reported TV2.a and TV2.b
among the cut's edge effects. Reading the TopVia2 layer of the unfilled GDS
(by hand, KLayout's Python) placed them:

* The DEF's own TopVia2 cuts, 8,396 of them, are all 0.9 um squares at least
  1.06 um apart; so are the cuts of each stage's DEF from the grid on.
* 1,176 of those cuts touch a TopVia2 cut of a pad cell, all inside the six
  ``sg13g2_IOPadVdd`` instances, 196 in each. They belong to six arrays of 7
  by 33 cuts (``via6_7_65000_15000_7_33`` and its turned twin), centred on
  the pad's vdd rail 31 um in from its core edge, where the pad's LEF pin has
  a TopMetal1 and a TopMetal2 shape over each other.
* The arrays have no shape type in the DEF and come from the grid step's
  second ``pdngen`` pass, which joins every TopMetal1 and TopMetal2 overlap of
  the supply nets after the ring is led round the keep-out notch. The first
  pass, with ``-connect_to_pads``, draws none there.
* The other supply vias inside pad cells (the ring's pad connections,
  ``via6_7_18000_13330`` and ``via6_7_18000_20000``) touch no pad cut. Of the
  other cut layers, 24 Via1 cuts of the DEF coincide with SRAM pin cuts
  exactly, and no cut of Via2 to TopVia1 meets a cell's cut.

Sign-off's DRC takes the kit's pads and SRAMs as black boxes: it compares
their pins and checks spacing and shorts to their metal (``signoff help
decks``, Macros and pads). Its drc check passed on release 2.2 in the record
run and both release runs.

The fix
-------

``flow/grid.tcl`` notes each supply via (net and box) before the second pass
and, after it, takes out every new via that lies inside a pad cell. The
rebuilt grid stage printed::

  Grid: 6 vias of the ring pass taken out of the pad cells
  Grid: VDD stubs into 4 pads on the north and south edges
  Grid: 12 supply vias taken out of the bond pads

The layout was built again from that stage with 4 threads (77e327d). Its
final DEF differs from release 2.2's in the six via lines alone; placement,
clock trees, routing and the ECO stage came out the same.

The check
---------

``make check-drc-windows`` (a5bfbf9, ecce0f0; Octans own checks, Pad windows
of the kit's DRC) tiles the band from each die edge to 60 um past the pads'
inner edge into 24 judged areas, cuts each with a 5 um border out of the GDS,
widened so that no pad or bond pad is cut, and runs the kit's decks on each
in flat mode without density. Trials on release 2.3's layout showed what the
windows add of their own: bond pads cut by a window broke Pad.aR (so windows
now hold whole pads), and the band reaches into the two membership SRAMs,
whose kit layout has Metal1 pin shapes off the 5 nm grid (56 markers of
``metal1_pin_Offgrid``, now noted). Noted and not counted, on both layouts:
Pad.fR, Pad.kR and Pad.d1R at the kit's bond pads (7,212 Pad.kR markers: the
144 TopVia2 cuts of each bond pad cell under its opening, 12 counted twice
where windows overlap), and Seal.n, which every window cuts.

====================================  ======================================================
GDS (``make check-drc-windows``)      Result
====================================  ======================================================
release 2.2, rebuilt at beaab29       FAIL: TV2.a and TV2.b in the eight windows that hold
                                      the six vdd pads (816 to 864 markers in the windows of
                                      whole pads, 65 where an array is cut), none elsewhere;
                                      the deck stops listing a rule after some hundreds per
                                      window; 24 windows at 1 x 2 threads
release 2.3, main build at ecce0f0    PASS: 24 windows, no marker in a judged area, about
                                      2 minutes a window at 3 x 4 threads, 18 minutes in all
====================================  ======================================================

``make check-drc-windows-bad`` writes a small layout with the kit's vdd pad
and one such array and fails on TV2.a (364 markers) and TV2.b (500) in the
two windows that meet it; it runs in CI. ``run_drc.py`` on a window 20 um
round bank 0 of release 2.2 took 9.4 minutes at 4 threads and had no marker
in the judged area. The same script round each of the 11 SRAMs (as ``make
check-drc-macros`` runs it, here at 2 x 3 threads) on release 2.3's record
build after the release run passed in 53 minutes: no marker in a judged area,
3,072 ``metal1_pin_Offgrid`` markers noted inside the three single-port
SRAMs, 400 to 470 s a two-port window and 810 to 960 s a single-port one.

The record run
--------------

A clean checkout of a5bfbf9 beside the lock, with an empty build folder
linked under the machine's cache, built the layout from synthesis with 4
threads. ``make signoff`` then ran the sign-off at 14 threads, 66 minutes
with a CI trial and the pad windows on release 2.2's GDS beside it
(``runs/signoff_2_3_record.txt``)::

  PASS  drc          3 of 3 items passed, 3958 s
  PASS  ir           2 of 2 items passed, 3067 s
  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 20 figures it wrote to ``runs/signoff.csv`` equal release 2.2's, so the
file did not change: setup +0.515 ns at slow in func and bist, hold +0.099
ns, static IR drop 1.09% (estimate), 31,606 cells after synthesis. The own
checks passed with release 2.2's figures (idle power 3.09% of full load,
half load 58.23%, 93.20% of flops gated, no gated register clocked at idle,
utilization 52.24%, four chains of 1,496, 1,496, 1,495 and 1,495 flops, the
root gates found, the cells and 18 front-end layers equal to
``eco/base_2_2.digest``), but for ``check-drc-windows``: at a5bfbf9 it
counted the 56 ``metal1_pin_Offgrid`` markers inside the kit's membership
SRAMs, which ecce0f0 notes, and it failed, so ``make signoff`` ended with
``signoff: sign-off or an own check failed``. The same check at ecce0f0 had
passed on a working build of the same flow, whose final DEF equals this
build's byte for byte; the release run below ran it on this build.

The release run
---------------

``make release`` ran as one command on the record build, with the checkout
at ecce0f0 (the check's note of the kit's SRAM pins; no stage input
changed). ``release-built`` found every stage up to date. The sign-off with
``--release`` at 8 threads passed (``runs/signoff_2_3_release.txt``)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the hand-off beside it passed and finished after 64
minutes, the sign-off after 77, and the run ended with ``release: PASS``.
``check-drc-windows`` passed on the record build: 24 windows, no marker in a
judged area, with 7,212 Pad.kR, 94 Pad.d1R, 729 Pad.fR, 24 Seal.n and 56
``metal1_pin_Offgrid`` markers noted. Every other own check passed with
release 2.2's figures. In the hand-off the scan shift and BIST runs with
delays at typical, slow and fast and the captures with the slow and fast
delays passed with 0 timing check violations; the captures left out 230 of
the 5,982 bits as SRAM read data that the load leaves undefined (1,467
collisions and 2,603 BIST select changes in the load, as in release 2.2's
second release run) and equalled the capture without delays on the other
5,752. The power and IR reports gave a drop at 1.25 times full load of 1.50%
on VDD and 1.22% on VSS (estimates, from the kit's typical-only SRAM model),
and the views and their read-back passed. Release 2.3 is released and
replaces release 2.2.

Pictures
--------

``make layout-picture`` and ``make routed-picture`` on release 2.3's layout
drew files equal byte for byte to ``runs/layout_2_2.png`` and
``runs/routed_layout_2_2.png``, which therefore stand for release 2.3 too.
``runs/pad_vias_2_2.png`` and ``runs/pad_vias_2_3.png`` show the TopVia2
cuts of a 20 by 16 um window of the north vdd pad at x = 1,559 um in the two
layouts (``scripts/cut_picture.py``, from release 2.2's GDS rebuilt at
beaab29 and the working build of 77e327d): merged cuts in release 2.2, the
pad's own 0.9 um cuts alone in release 2.3.
