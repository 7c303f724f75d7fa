================
Routing bring-up
================

These runs took the placed design of the first placement through the clock
tree, global and detailed routing and the routed ECO (stages ``cts``,
``global_route``, ``detail_route`` and ``eco``). Each stage ran at eight
threads from the checkpoint of the one before. The picture
``routed_layout.png`` beside this record was drawn from ``build/flow/final.def``
of the last run by ``make routed-picture``.

Clock tree
==========

``core_clk`` runs from its north pad as a trunk of five ``sg13g2_buf_16`` down
the spine to a hub at its middle. The eight lane gates and the membership
gate are moved to the hub, where four taps drive them (lanes 0 to 3, lanes 4
to 7, the membership gate with the accept unit's branch, and the rest). The
accept unit's registers and the clock gates that feed them form a branch of
their own. The tree builder then balances every branch below the hub with
clusters of at most eight sinks. ``load_clk`` and ``spi_clk`` get their own
small trees behind the test clock muxes, next to their pads.

``make clock-report`` (``flow/clock_report.tcl`` and
``scripts/clock_skew.py``) gives the arrival at every sink of the routed
design, as the mean of early and late. Slow corner, extracted wires:

===========================  ======  ========  ========  =========
Branch of core_clk           Sinks   Min (ns)  Max (ns)  Skew (ns)
===========================  ======  ========  ========  =========
lane gate 0 to lane gate 7   380     3.258     3.383     0.033 to 0.111
membership gate              3       3.333     3.362     0.029
accept unit                  255     3.238     3.389     0.151
rest of the domain           2234    3.161     3.888     0.727
===========================  ======  ========  ========  =========

The means of the lane, membership and accept branches lie within 33 ps of
each other. The latest sinks of the rest are the core-side registers of the
SPI slave, which are placed in the SPI strip at the north-west. The falling
edge registers of the DDR capture and of ``spi_miso`` arrive about 0.6 ns
after the rising ones, which is the delay of their clock inverter.

Release of the SPI logic
========================

Once synthesis inferred clock gates, the extracted routed timing failed on the
release of the SPI logic from ``spi_cs_n``, a recovery check that has only the
time between the input's 16 ns budget and the next rising ``spi_sclk`` edge::

  -0.975 spi_cs_n u_core.u_spi_slave.shift[10]$_DFF_PN0_    (recovery, slow)
  -0.741 rst_n    u_core.u_reset_control.u_core_reset_release.u_bypass/A1

Three causes were found in the paths and fixed in turn.

* The SPI slave was placed in the north strip, which spans the whole core, and
  was pulled towards the spine, 500 um from its pads. It now has a strip over
  its own pads (``spi_strip``), which also takes the gates that form its reset
  from ``spi_cs_n`` and ``rst_n``.
* The falling-edge SPI registers need delay on the same release for their
  removal check. They now get a reset branch of their own, so that hold
  repair pads that branch and not the shared net.
* Repairs strung up to 30 buffers along the reset nets of ``rst_n`` and
  ``spi_cs_n`` against crosstalk, about 4 ns in all. The buffer trees of both
  pads are now frozen as placement left them, which already meets the slew
  limits.

===========================================  ===========  ===========
Routed timing, func, slow corner             before       after
===========================================  ===========  ===========
Setup WNS after ECO                          -0.784 ns    0.000 ns
Setup TNS after ECO                          -29.477 ns   0.000 ns
Worst hold slack after ECO (slow and fast)   0.109 ns     0.111 ns
===========================================  ===========  ===========

Congestion
==========

Global routing uses the layer adjustments 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. Every run left some gcell edges over the adjusted
capacity, all with free tracks, so detailed routing closed with no violation
each time. The overflow sat on Metal2 in the middle of the spine, where the
upper lane channels meet it. The placement density was lowered to the target
utilization, which spread the spine's logic:

===========================  ============  ============  ============
Placement density            0.60          0.55          0.52
===========================  ============  ============  ============
Overflow after repair        414 tracks    160 tracks    89 tracks
Tightest gcell               108 %         106 %         103 %
===========================  ============  ============  ============

The last run, with the pad stubs of ``supply_pads.rst``, ends at 93 tracks on
79 edges (Metal2 and Metal4). This is not zero, and it is listed as open.

What failed or was not checked
==============================

* The shift mode is not repaired by the flow, which times func alone at the
  slow and fast corners. Its hold and removal fail at sign-off, see
  ``shift_modes_trial.rst``.
* Routing is driven only as far as the overflow above. A soft blockage at the
  channel mouths was not tried.
* The timing of each stage is the flow's own, from placement estimates up to
  global routing and from the kit's extraction rules after it.
