.. ----------------------------------------------------------------------------
.. 001-outline.rst  Partition outline from the first synthesis
.. ----------------------------------------------------------------------------

001 Outline from the first synthesis
====================================

The first complete synthesis of the partition at the slow corner gave 34,010
cells and 5,534 um2 including the six macros. Of that, about 2,600 cells were
buffers from logic mapping. With those removed and 4,098 flops swapped for
scan flops, the floorplan stage read 4,440 um2 of standard cells.

::

    [INFO IFP-0102] Core area:                         7088.504 um^2
    [INFO IFP-0103] Total instances area:              5739.352 um^2
    [INFO IFP-0104] Effective utilization:                0.810
    [INFO FLW-0102] 4098 flops swapped for scan flops

In the planned core of 59.94 um by 118.26 um, the standard cells took 77% of
the core less the macros, against the starting utilization of 50%. The
sorter alone is 2,190 um2, about 75% more than the plan's estimate for the
whole partition's logic allowed.

The core was therefore sized from this netlist. At 50%, the core less the
1,299 um2 of macros must be 8,880 um2, so the core is 10,180 um2. Keeping the
partition twice as tall as it is wide keeps the top near 2:1, since four
partitions, three 10 um channels and a 32 um east column then come to about
twice the partition height plus the 20 um and 15 um strips.

========================= ================ ==================
Figure                    Planned          Chosen
========================= ================ ==================
Core width, um            59.94            71.28 (1,320 sites)
Core height, um           118.26           142.56 (528 rows)
Die, um                   61.67 x 120.42   73.01 x 144.72
Starting utilization, %   77 (measured)    50.0
Top outline, um           310 x 155        354 x 180
========================= ================ ==================

The bank columns, the 20 um channel and the buffer stack keep their places
relative to the core's centre line and south edge, so the macro placement
scales with the outline. Not checked here: the effect on the top's own
floorplan, which reads the partition size from its abstract.
