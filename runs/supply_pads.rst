============
Supply pads
============

The core ring was found joined only to the east and west supply pads. pdngen's
``-connect_to_pads`` had led TopMetal2 stubs from the ring into the pad ring on
those two edges and none on the north and south edges, where the ring itself
runs on TopMetal2. Four of the six VDD pads and four of the six VSS pads then
reached the core only through the pad ring's own rails. ``check_power_grid``
does not see this, since every shape of each net was still connected. It
showed when the feed points for sign-off's drop analysis were looked up pad
by pad::

  Error: power_sources.tcl, 55 no VDD stub reaches the pad ring beside u_pad_north_vdd_0

Fix
===

The grid stage now draws a stub into each north and south supply pad. The
pads' rails nearest the core are vss on TopMetal1 and vdd on TopMetal2 behind
it, and the VDD ring lies outside the VSS ring.

=====  =========  ==========================================  ================================
Net    Layer      From                                        Into the pad
=====  =========  ==========================================  ================================
VSS    TopMetal1  middle of the inner VSS ring, under VDD     20 um, onto the vss rail
VDD    TopMetal2  middle of the outer VDD ring                38.5 um, onto the vdd pin
=====  =========  ==========================================  ================================

The VSS stubs are drawn before pdngen's last pass, which puts the TopVia2
array onto the ring. The VDD stubs meet their ring and the pad pin on one
layer and are drawn after that pass, so that no via is put inside the pad.
Each stub is 20 um wide and moves along the pad until no wire of the other
net lies in its path.

==================================  ================  ================
Grid                                before            after
==================================  ================  ================
VDD pads joined straight to ring    east, west        all six
VSS pads joined straight to ring    east, west        all six
``check_power_grid`` VDD and VSS    connected         connected
==================================  ================  ================

Feed points
===========

``make power-sources`` runs ``flow/power_sources.tcl`` on the routed
database. For each supply pad it takes the nearest stub of its net that
enters the pad ring and writes the middle of that overlap as a feed point.
The twelve points were copied into ``[power]`` of ``signoff/octans.toml``.
They must be written again whenever the floorplan moves a pad.

What was not checked
====================

The stubs were checked by reading the shapes back from the database, not by
DRC or LVS on their own. Sign-off's drc, lvs, grid and ir checks cover them.
