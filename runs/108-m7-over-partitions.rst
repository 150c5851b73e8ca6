.. ----------------------------------------------------------------------------
.. 108-m7-over-partitions.rst  M7 capacity of the top's global route
.. ----------------------------------------------------------------------------

108 M7 over the partitions
==========================

Run 106 routed only 384 um on M7 at the top, and the global router took the
partitions as blocked on M7, so every net between the south and north strips
ran through a channel. The requirements give the top two of every three M7
tracks over the whole outline, partitions included. These experiments ran the
global route alone on run 106's clock tree database (``4_1_cts.odb``) with the
flow's settings (M2 to M7, adjustment 0.25, 4 threads).

Cause
-----

The global router's M7 resources (in 0.57 um cells) are listed below for
each case.

=====================================================  ==========  ===============  ============
Case                                                   M7 total    Over ``u_occ1``  Channel
=====================================================  ==========  ===============  ============
Flow as it was                                         389,072     0                15.0 /um2
Chip-track obstructions and M7 straps removed          665,748     0                25.6 /um2
Partition abstract without its M6 obstruction          1,557,696   27.0 /um2        n/a
``u_occ1`` deleted                                     888,623     27.0 /um2        n/a
Partition master typed CORE, flow as it was            904,002     15.6 /um2        15.0 /um2
Routing layers M2 to M8                                449,282     1.8 /um2         n/a
=====================================================  ==========  ===============  ============

The chip-track obstructions cost 35.0% of M7 for the 33.3% of tracks they
cover, one track each, so their spacing bloat is not the cause. The
partition abstract has no M7 obstruction. The global router reads M7 as
blocked over the whole of a block (LEF class BLOCK) whose abstract obstructs
M6. Typed as a plain cell, the partition keeps its M1 to M6 obstructions and
leaves two of three M7 tracks, as over the rest of the outline. A track grid
with only the top's two of three positions gave the router no more capacity
and broke the chip-track check, which reads the grid's origin and pitch.

Fix
---

``global_route_over_blocks`` (``flow/scripts/load.tcl``) types the partition
masters as CORE for each global route of the top, at the global route stage
and in the ECO, and as BLOCK again for placement, repair and the database.
The chip-track obstructions stay, since the detailed router's jogs and via
landings can leave the tracks.

=====================================  ===============  ===============
Global route of run 106's tree         As it was        Partitions CORE
=====================================  ===============  ===============
M7 capacity after derating             262,285          610,788
M7 wirelength (um)                     273              1,460
Total wirelength (um)                  295,295          295,082
Overflow                               0                0
Setup after the first route, slow      -69.0 ps         -12.7 ps
Hold after the first route, fast       -21.8 ps         -16.4 ps
Setup at the end of the stage, slow    +14.1 ps         +14.4 ps
Register clock skew, slow              74.1 ps          65.7 ps
=====================================  ===============  ===============

Of the 18 nets that reach both strips, 9 then cross the partitions on M7,
and their length falls from 4,090 um to 3,797 um. The detailed route and the
chip-track check of the rebuilt top are in the run that follows.
