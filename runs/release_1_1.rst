=============
Release 1.1
=============

Release 1.1 times the scan capture and ``scan_en``, and makes the layout
flow's parasitics follow sign-off's. The RTL is that of release 1.0. The
layout changed in three ways:

* The detailed placement stage takes off the repeaters that timing-driven
  placement had strung on ``scan_en`` and draws a tree of at most eight loads
  a buffer (``flow/scan_enable_tree.tcl``).
* The clock tree, global route and ECO stages time and repair the capture
  mode beside func, bist and shift, at both corners.
* The flow times the nets between pads and ports without wire, gives vias
  the technology LEF's resistance, and reads the ECO's extraction at each
  corner's capacitance scale (``flow/parasitics.tcl``).

The test clock structure was kept. The capture trial on release 1.0
(``capture_trial.rst``) found no capture path that failed, because the shift
mode had already timed every ``D`` pin at the test clock, and the muxes'
input sits on a shallow leaf of the core tree.

Runs
====

The layout was built in a fresh clone (with an empty ``build/``)
at commit 946c4a3, with the flow's 4 threads. Later commits change documents,
reports and checks, and no input of the layout.

=====================  ==========  ============================================================  =========
Run                    Commit      Command                                                       Verdict
=====================  ==========  ============================================================  =========
layout to GDS          946c4a3     ``make gds`` from an empty ``build/``                         done
record                 4e9ef00     ``make signoff`` (``signoff run ... -j 8 --record``, own      PASS
                                   checks, utilization, keep-out, worst paths)
release                75e00e1     ``signoff run signoff/octans.toml -j 8 --release``            PASS
final-netlist sims     4e9ef00     ``make final-netlist-sims`` on the same layout                PASS
hand-off               75e00e1     clock, scan enable and test-mode path reports, power          PASS
                                   reports, views and their read-back
=====================  ==========  ============================================================  =========

The layout's DEF and netlist equal those of the trial ``flow_extraction`` bit
for bit. The record run ended::

  PASS  slack        72 of 72 items passed, 2178 s
  PASS  crossings    15 of 15 items passed
  PASS  mutants      2 of 2 items passed, 2574 s
  PASS  drc          3 of 3 items passed, 4238 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS octans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run judged the same build at 75e00e1 in 49 minutes, and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1370 s
  PASS  lvs          25 of 25 items passed, 1372 s
  PASS  crossings    15 of 15 items passed, 2238 s
  PASS  slack        72 of 72 items passed, 2257 s
  PASS  ir           2 of 2 items passed, 2565 s
  PASS  mutants      2 of 2 items passed, 2632 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS octans: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off ran in a build folder of its own beside the release run, on the
same layout and with the record run's SPEF and report: the clock, scan
enable and test-mode path reports, ``make power-reports`` (``power_reports.rst``),
``make views``, ``make views-check``, whose slack read-back equals sign-off's in
all four modes at every corner, and ``make views-check-bad``.

A picture of the layout was made while the record run was going, with
``make layout-picture THREADS=2``. The thread count is part of every stage's
key, so that call rebuilt the layout from the floorplan with 2 threads in the
same folder. It gave the same DEF bit for bit (MD5 7405568a...), and the
record run, which had read the layout before, was not affected. But the
stages' keys then named 2 threads, and ``make release`` would have rebuilt
the layout and the GDS a third time. The release run was therefore started
with the same sign-off command that ``make release`` runs, on the unchanged
build. Use the flow's own thread count for every target that depends on a
layout stage. After the release run, ``make routed-picture THREADS=4`` rebuilt
the stages once more with 4 threads, again with the same DEF, and drew
``routed_layout_1_1.png``. ``layout.png`` is the picture of the same layout
without wires.

Figures
=======

Sign-off's figures, in ns unless stated, release 1.0 against release 1.1:

==============================================  ============  ============
Figure                                          Release 1.0   Release 1.1
==============================================  ============  ============
Setup, func and bist, slow                      +0.242        +0.119
Hold, every mode, fast                          +0.130        +0.133
Setup, shift, slow (``spi_miso``)               +0.521        +0.319
Setup, capture, slow (``spi_miso``)             not timed     +0.320
Hold, capture, fast                             not timed     +0.133
``scan_en`` setup, shift, slow                  not timed     +2.795
``scan_en`` hold at inverted-clock registers    not timed     +0.280 (fast)
Power at full load                              135.34 mW     135.12 mW
Static IR drop at full load                     1.07%         1.08%
Cell area                                       748,558 um2   754,620 um2
Utilization of the core less the keep-out       51.98%        52.14%
Mutants caught, all and control                 28/30, 19/20  28/30, 20/20
DRC markers, LVS                                0, pass       0, pass
==============================================  ============  ============

The ``scan_en`` figures are from ``make test-mode-paths`` with sign-off's
parasitics. Before the tree was drawn, ``scan_en`` missed setup by 0.890 ns
on the release 1.0 layout. The setup slack of func fell by 0.12 ns and
stays met, and ``spi_miso`` in the test modes by 0.20 ns: the test clock now
reaches the SPI registers on the inverted clock 4.16 ns after the port at the
slow corner, against 4.10 ns.

Capture paths by domain pair
============================

``make test-mode-paths`` on the release 1.1 layout, worst hold slack in ns.
The shift mode gives the same figures for these paths.

==============================  ======  ======  ===============================================================
Class                           Slow    Fast    Worst path (fast)
==============================  ======  ======  ===============================================================
core to load                    0.654   0.226   ``u_control.done`` to ``u_status_out.u_done_sync.stage/D``
core to SPI                     20.07   19.94   ``read_hold[0]`` to ``miso_shift[0]/D`` (inverted clock)
load to core                    0.421   0.160   ``write_gray[2]`` to ``u_write_pointer_sync.stage[2]/D``
SPI to core                     0.405   0.145   ``access_data[14]`` to ``reg_write_data[14]/D``
into inverted-clock registers   20.07   19.94   as core to SPI
out of inverted-clock registers 20.95   20.38   ``fall_byte[5]`` to ``word[13]/D``
into lock-up latches            0.462   0.154   ``u_load_reset_sync.held`` to ``scan_lockup_1/D``
out of lock-up latches          0.677   0.199   ``scan_lockup_0`` to ``fall_last/SCD``
load to SPI, SPI to load        none    none    no path
reset pins                      none    none    ``rst_n`` held at 1
==============================  ======  ======  ===============================================================

Setup had 14.6 ns or more to spare in each class.

Scan enable tree
================

``make scan-enable-report`` at the slow corner, with sign-off's parasitics:
6,518 pins (5,961 scan enable pins and 557 clock gate test enables), every one
reached from the pad with no inversion, by 1,594 cells, 4 to 18 deep.
Insertion from the pad's input is 3.02 to 8.58 ns (mean 4.90 ns), and the
slew at the pins is at most 0.858 ns (a lane gate's test enable). The drawn
tree had 1,170 buffers four levels deep. The placer's repair, the clock tree
stage and the global route stage then resized it and added buffers and
inverters against slew and load, so that the final tree is deeper than drawn.
Its setup slack is +2.80 ns, against -0.89 ns before.

Final netlist
=============

``make final-netlist-sims`` on the routed netlist: scan shift and BIST without
delays and with SDF at typical, slow and fast, and the capture of a seeded
pattern without delays and with SDF at slow and fast, all passed with every
SDF entry applied (34 wires unresolved, all on cells that the netlist leaves
out) and 0 timing-check violations. The capture compared 1,491, 1,482, 1,466
and 1,490 captured bits of the four chains with the run without delays, and
none differed. The 32 bits left out are unknown in both runs (flops loaded
from SRAM outputs or BIST results, which the capture leaves unknown). ``make check-capture-sdf-bad`` delays the five wires into the
read pointer's synchronizer stages to 45 ns in a copy of the fast SDF: seed 1
missed it on this layout, and seed 2 caught it (``stage[1]`` is 1 without
delays and 0 with them).

Open
====

* Global routing leaves 1 track of overflow on 1 gcell edge; detailed routing
  leaves no violation.
* Two mutants survive: the load hold's clear stuck at its own value
  (``octans_reset_control.sv`` line 105) and a bank read enable left on
  during the S2/S8 bypass (``octans_lane.sv`` line 134).
* The capture check runs one pattern. A fault on a crossing shows only where
  that pattern exercises it.
* The test clock reaches the load and SPI domains from a leaf that the tree
  builder picks. The flow's capture and shift scenes repair what that
  leaves.
* Power and IR figures rest on the kit's typical-only SRAM model and are
  estimates.
