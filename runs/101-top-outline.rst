.. ----------------------------------------------------------------------------
.. 101-top-outline.rst  Top outline, partition row and pins
.. ----------------------------------------------------------------------------

101 Top outline from the partition abstract
===========================================

The top's floorplan is derived from the size of the partition's abstract,
which ``flow/prach_top/config.mk`` reads from its LEF. From west to east the
core holds a 5 um margin, the four partitions with plain channels and a
32 um east column. From south to north it holds the 20 um crossbar strip, the
partition row and the 15 um bus strip. Partition origins are rounded to the
0.432 um by 2.160 um grid of sites, rows and M4 tracks, so the channels come
out at 9.936 um against the plan's 10 um and the limit of 12 um.

The partition was resized twice while the top was being built, and the top
followed each size without a change to its scripts.

::

    [INFO FLW-0404] partition 64.800 x 127.440 um, channel 9.936 um, east column 32.022 um, strips 20.520 and 15.120 um
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 327.942 165.240 ) um

The outlines that the three partition sizes gave are listed below.

====================== ================== ==================== ===========
Partition abstract, um Top die, um        Width to height      Channel, um
====================== ================== ==================== ===========
60.048 x 118.080       309.53 x 155.79    1.99                 9.936
73.008 x 144.720       360.77 x 182.52    1.98                 9.936
64.800 x 127.440       327.94 x 165.24    1.98                 9.936
====================== ================== ==================== ===========

The first row is a stand-in abstract of the planned size, used only to
build the scripts before the partition's own views existed.

Macros and pins
---------------

The two report buffers are stacked in the north-east corner and the table
sits at mid height, all against the east core edge with their pins facing
the column's logic. The report pins take the east edge between the table and
the buffers, and the APB pins the east edge below the table. Each sample
port lies on the south edge under its own partition, and ``clk`` and
``rst_n`` enter under the middle channel. Soft blockages cover the channels
and the west margin.

Two faults were found and fixed on the way:

* pdngen placed the one-track M7 straps 16 nm off the M7 tracks, because it
  counts its offset from the core and not from the track origin. The straps
  are now snapped to the track grid (``-snap_to_grid``).
* With the chip's M7 obstructions already in the database, pdngen dropped
  the M7 straps beside them and failed with PDN-0179 (channels left on M6).
  The obstructions are therefore made after pdngen.

Not checked here: detailed routing next to the chip's tracks, and the
layout rules of the deck on the new M7, M8 and M9 straps.
