=============
GDS and fill
=============

``make gds`` streams ``build/flow/final.def`` to GDS with the layouts of the
kit's cells, pads, bond pads and the two SRAMs (``flow/gds.py``), adds the
kit's seal ring round the die (``flow/seal_ring.sh``) and fills the inside of
the seal ring (``flow/fill.py``). The fill stays out of the south-east keep-out
and 1 um round it on every layer, and the script fails if any shape but the
die and seal boundaries lies in the keep-out.

Fill
====

The fill is drawn in tiles with KLayout's ``fill_region``, layer by layer.

===================  ===============================  ===========================================
Layers               Tiles (size on pitch, in um)     Kept away from
===================  ===============================  ===========================================
Metal1               3.6 on 5.0, 1.2 on 2.0, 1.0 on   the cells' outlines, 1 um from loose Metal1
                     1.5
Metal2 to Metal5     as Metal1                        drawn metal by 1.0, 0.5 and 0.45 um
TopMetal1 and 2      8.0 on 12.0                      drawn metal by 3 um
Activ with GatPoly   3.8 Activ, 4.2 x 1.4 GatPoly     the cells' outlines and drawn front-end
                     bar across it, on 5.0            layers by 1.1 um, wells by 1.1 um
===================  ===============================  ===========================================

Metal1 and the front-end layers are not filled inside the cells, whose rows
are full. Reading every cell's Metal1 flat took 99 s of the first 17-minute
run, and the Activ and GatPoly steps took the rest of it, before the cells'
outlines stood in for their shapes.

Density
=======

The kit's deck was run with ``run_drc.py --density_only`` on each GDS:

==========================  ===================  ===================  ===================
Rule                        one metal pass,      two metal passes,    three metal passes
                            GatPoly in rows      GatPoly over Activ
==========================  ===================  ===================  ===================
Activ global (35 to 55 %)   41.43 %              44.78 %              see below
GatPoly global (15 %)       14.31 %, fails       16.76 %
Metal2 global (35 to 60 %)  38.16 %              40.48 %
Metal5 global               44.78 %              50.09 %
Mn 800 um windows (25 %)    19 windows fail      3 Metal2 windows
                            (Metal2 to Metal5)   fail (22.7 % worst)
==========================  ===================  ===================  ===================

The windows that failed lie over the spine and the bank columns, where the
routes leave gaps too narrow for a 3.6 um tile with 1 um on each side. The
1.2 um and then the 1.0 um tiles fill those gaps.

Seal ring
=========

The first streamed GDS of the Makefile had a seal ring 2640 um wide and 0 um
tall, because the script read the die's width from the wrong word of the
DEF's ``DIEAREA``, and the fill then covered only the strip inside it. A
whole sign-off run had been started on that GDS and was stopped after the
equivalence check. The script now reads both sizes from the corners, and the
fill stops when the seal ring encloses less than 90 % of the die, which it
did on that GDS::

  Fill: the seal ring encloses (36400,-44800;2603600,44800), not the die (0,-78200;2640000,2640000)
