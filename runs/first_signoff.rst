==============
First sign-off
==============

The first whole sign-off run (``signoff run signoff/octans.toml -j 6 --out
build/signoff-full``) judged the layout of ``routing_bringup.rst`` with the
supply pad stubs of ``supply_pads.rst``, streamed and filled as in
``gds_fill.rst``. It took 44 minutes and ended::

  SIGNOFF FAIL octans (not signed off): 25 passed; failed: crossings, routing, drc, record; open: slack; not applicable: frozen, rebuilt, levels, faults

Equivalence, LVS, grid, IR drop, antenna, clocks, electrical limits, power and
every testbench check passed. The main figures:

===============================  ======================================
Figure                           Value
===============================  ======================================
Die, core                        6.97 mm2, 3.70 mm2
Standard cells placed            43,749 cells, 746,800 um2
Utilization (cells and macros)   53.2 %
Setup slack, func and bist       0.061 ns (slow), 1.931 ns (typical), 2.227 ns (fast)
Hold slack, func and bist        0.325 ns (slow), 0.200 ns (typical), 0.116 ns (fast)
Setup slack, shift               0.452 ns (slow)
Hold slack, shift                -2.833 ns (slow), -1.242 ns (fast)
Clock latency, skew, slew        3.287 ns, 0.783 ns, 129 ps at typical
Static IR drop                   0.15 % (1.82 mV)
Power, full-load workload        9.75 mW at typical
Router violations, KLayout DRC   0, 11,764 markers
===============================  ======================================

Failing items
=============

Routing::

  fail top_layer: 30 nets above Metal5: core_clk on TopMetal2 at 1391.000 2535.000 um, done on TopMetal2 at 1820.000 2535.000 um, ...

The signal ports were drawn on TopMetal2 over their bond pads, which carry
the pin on every layer from Metal2 up. The floorplan now draws each signal
port on the bond pad's Metal5. With that change alone on a copy of the DEF,
``--only routing`` passed.

DRC, both extra rules::

  fail rule/Pad.gR: 1335 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40' at (2140.39, 2503.64) in octans, ...
  fail rule/Pad.kR: 10429 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, ...)' at (2137.36, 2566.36) in octans, ...

Every marker lies in the bond pad of one of the twelve core supply pads.
pdngen had stacked vias through them, since the bond pad's pin spans Metal2
to TopMetal2. The grid stage now removes the twelve via stacks. The pads meet
their bond pads on TopMetal2 at the pad edge, and the grid check still finds
every shape connected. Density passed after the fill of ``gds_fill.rst``.

Crossings failed only on two pending rows under which nothing failed any
more, since the scan stitching ends no domain on a synchronizer's first stage.
The rows were removed. Record failed because ``runs/signoff.csv`` has no row
yet, which is written with ``--record`` from a layout that signs off.

Open
====

The shift mode's hold and removal checks stay open, as diagnosed in
``shift_modes_trial.rst``. The fixes for routing and DRC above were made after
this run. A whole run on them has not been made.
