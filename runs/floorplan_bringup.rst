==================
Floorplan bring-up
==================

The floorplan, pad ring, macro placement and power grid were brought up on
the placeholder units, which synthesize to the pads, the eleven SRAMs, the
twenty clock gates and two tie cells. With no logic to size it, the core was
set by the macro columns (1919 um) and the run stopped after the grid stage.
Constraints were a clock-only file in the build folder.

Keep-out
========

The first grid had TopMetal1 and TopMetal2 straps running straight through
the south-east keep-out. The floorplan had made each layer's keep-out
obstruction a fill obstruction only (``setFillObstruction`` on the one
object), so the DEF listed ``LAYER Metal1 + FILLS`` and nothing kept wires
out. The floorplan now makes two obstructions a layer, one for routing and
one for fill. pdngen then stopped the straps at the keep-out edge.

With the straps stopped there, pdngen's trimming cut each strap back to its
last via, so none reached the ring round the notch, and the ring's pad stubs
on the south and east edges were left hanging where the ring had been cut
back. ``pdngen -skip_trim`` keeps the strap ends, the stubs inside the
keep-out's edge spans are removed, and a second pdngen on the existing wires
adds the vias.

=====================================  ====================  ============
Grid stage                             before                after
=====================================  ====================  ============
straps inside the keep-out             TopMetal1 and 2       none
straps reaching the notch ring         none                  all
``check_power_grid`` VDD and VSS       not run               connected
=====================================  ====================  ============

The check was made by eye on a picture of the south-east corner and by the
grid stage's ``check_power_grid``. The keep-out part of
``scripts/check_floorplan.py`` was written afterwards and has checked every
placed DEF since.
