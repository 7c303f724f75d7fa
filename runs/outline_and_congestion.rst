=============================
Frozen outline and congestion
=============================

The specification's limits now fix the outline: a square die of 2,670 um to
2,690 um. The floorplan no longer sizes the core from the netlist. It takes
the die as 2,680 um and fits the core inside the pad ring, and the routed
layout is held to 52% of the core less the keep-out within half a point
(``make check-utilization-routed``).

On the 2,640 um die of the release run, global routing left overflow on the
vertical layers where the upper lane channels meet the spine::

  [INFO GRT-9010] 92 gcell edges exceed the adjusted capacity by 110 tracks; all have free tracks.
  Metal2          355545         78539           22.09%             0 /  4 / 95
  Metal4          854976        126280           14.77%             0 /  1 / 13

The congestion maps below show cell density in blue, the SRAMs in grey, the
density caps in green and each overflowing gcell edge in red. Before, the
edges cluster in the spine beside the top corners of banks 1 and 5, where
every wire from the channel above turns down past the bank.

.. image:: congestion_before.png
   :width: 45%
.. image:: congestion_after.png
   :width: 45%

Runs
====

Each trial ran from the floorplan to global route with 4 threads, on the RTL
of the release layout for the first eight rows and on the RTL with the soft
reset sequencer and the six-scene repair for the last three. Overflow is that
of the incremental route after repair, in tracks on gcell edges. The first
160 um row also ended with one TopMetal1 spacing fault where a VSS pad stub
landed 1.06 um from a strap of its own net; the grid script now moves such a
stub along its pad.

==============================================================  ==========  ==========  ========
Change                                                          Core (um)   Overflow    Routed
==============================================================  ==========  ==========  ========
release layout, 2,640 um die                                    1921x1924   110 on 92   0 DRC
2,680 um die, lane channels 318 um, ring space 35 um            1969x1969   47 on 41    not run
ring space 40.5 um, 25% cap 120 x 120 um at each mouth corner   1958x1954   5 on 5      not run
cap 120 um wide, from the bank's lower halo to 60 um above it   1958x1954   2 on 2      not run
Metal2 region adjustment 0.15 in the banks' spine-side halos    1958x1954   78 on 48    not run
Metal2 layer adjustment 0.6 instead of 0.65                     1958x1954   1 on 1      not run
cap 160 um wide, Metal2 adjustment 0.6, then 0.55               1958x1954   1 on 1      not run
cap 160 um wide, Metal2 adjustment 0.65                         1958x1954   1 on 1      0 DRC
new RTL, six-scene repair, ring space 40.5 um, cap 160 um       1958x1954   2 on 2      0 DRC
new RTL, six-scene repair, ring space 38.5 um, cap 160 um       1963x1962   5 on 5      0 DRC
new RTL, six-scene repair, ring space 38.5 um, cap 120 um       1963x1962   2 on 2      0 DRC
==============================================================  ==========  ==========  ========

The extra width of the die went to the spine by itself, since the east bank
column sits on the core edge. That halved the overflow. The density cap beside
each pair's lower bank took most of the rest. The region adjustment made it
worse, because the router's region adjustment only removes capacity, and the
layer adjustment did not move the last edge, whose capacity is not set by it.
The last rows keep the kit's Metal2 adjustment of 0.65.

Result
======

The layout that the closing runs judge (ring space 38.5 um, cap 120 um wide)
has a core of 1,962.7 x 1,961.8 um and 1,969,561 um2 of cells and SRAMs,
which is 52.0% of the core less the keep-out. Global routing leaves 2 tracks
on 2 gcell edges, each one track over, at the corners of the lower lane
channel's mouth in the west column and the upper one in the east column, and
detailed routing and the ECO end with no violation. The overflow is not zero,
so the item stays open with this figure.
