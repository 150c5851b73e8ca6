.. ----------------------------------------------------------------------------
.. 102-top-grid.rst  Top power grid against the 2.5% drop share
.. ----------------------------------------------------------------------------

102 Top power grid and static drop
==================================

The top's share of the static drop is 2.5% of 0.7 V, or 17.5 mV, on each
rail. The drop was estimated with OpenROAD's solver in the way the sign-off
check runs it: the kit's resistances of the sign-off tool, the power of each
instance set on it, and the sources as squares of strap width at points
4 um apart on the M9 straps under each pad. Each rail has 16 um pads on a
50 um grid, and the two rails' grids are offset by 25 um in both axes. Each
partition was given 29 mW and each memory 1.5 mW. The top's own cells drew
their power at 10% input activity at the typical corner. All figures are
estimates, since the partition's power is the plan's figure and no workload
has run.

The first grid had 1.6 um M8 and M9 straps on an 8 um pitch. Three faults
showed in turn.

* The last row under each partition lost all its M2-to-M5 vias (PDN-0195),
  because the partition grid's 1.08 um halo cut the M5 straps short of the
  rail. The halo is now 0.54 um, under the 1.08 um row halo.
* The solver feeds a memory's whole current into one node of its M4 supply
  bars near its centre. With M5 straps every 1.728 um and one M6 strap over
  the table, that node read 20 to 26 mV. Each memory now has M5 straps
  every 0.864 um and M6 straps of its own every 1.728 um, joined to M7.
* A one-track M7 strap has 12.5 ohm/um, so a memory or partition several
  um from the nearest M8 strap of its net lost several mV on M7 alone. M8
  is now a mesh of 0.48 um straps on a 1.28 um pitch, and M9 has 3 um
  straps on an 8 um pitch, which keeps two straps of each net under a pad.

The worst drop of each step is listed below. The first four rows were run
on an early placement of the top around a 66.5 um partition, with the pads
of VDD from (25, 25) um. The last two give the worst of four pad offsets,
(0, 0), (10, 40), (25, 25) and (40, 10) um, on the placed top of each later
partition size.

================================================ ========== ==========
Grid                                             VDD %      VSS %
================================================ ========== ==========
First grid, partition halo fixed                 2.42       3.77
Memory grids, M5 0.864 um and own M6             2.18       2.89
M8 mesh 0.48 um on 1.28 um                       1.07       1.89
M9 straps 3 um on 8 um                           0.84       1.48
Same, worst of four offsets, 73.0 um partition   1.73       2.35
Same, worst of four offsets, 64.8 um partition   1.55       1.76
================================================ ========== ==========

The worst points are the report buffers in the north-east corner, far from
a pad of either rail. More M7 pairs (one in every fifth group of tracks in
place of every tenth) changed nothing, so M7 keeps its density.

``scripts/top_bump_sources.tcl`` prints the pad points of a database in the
form of the sign-off ``[power]`` table. Not run: the sign-off ``ir`` check
itself, which needs the routed top and a workload.
