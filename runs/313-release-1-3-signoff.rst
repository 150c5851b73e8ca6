.. ----------------------------------------------------------------------------
.. 313-release-1-3-signoff.rst  Release 1.3 from a fresh clone
.. ----------------------------------------------------------------------------

313 Release 1.3 from a fresh clone
==================================

Run 313 is ``SIGNOFF_RECORD=1 make signoff`` of commit 8aa9f2d in a fresh
clone with an empty ``build/`` and ``HOME``, on 15 cores, with the two
mends of run 312's misses: the spares are placed inside the global route
stage, after the tree and the repair on routed estimates, and the tops'
slew is repaired to 30% under the limit (``ROUTE_SLEW_MARGIN``, 15%
before). It started at 20:25 and ended after 7,565 s (2 h 06 min). All
four levels give ``SIGNOFF PASS``, and every project check passes but
revision B's starting utilization, the listed miss.

After it, ``signoff run --release`` ran on the four configurations from
the project's root with ``build`` linked to this clone's build folder, so
that the lock check compared the locked limits (section Release below).

Steps
-----

::

    signoff: PASS a_occ_layout (1959 s)
    signoff: PASS a_top_synth (26 s)
    signoff: PASS a_top_layout (4107 s)
    signoff: PASS a_occ_signoff (526 s)
    signoff: PASS a_occ_floorplan (9 s)
    signoff: PASS a_top_floorplan (13 s)
    signoff: PASS a_chip_tracks (75 s)
    signoff: PASS a_scan_flush (199 s)
    signoff: PASS a_xstate (2 s)
    signoff: PASS a_flat_timing (124 s)
    signoff: PASS a_slvt (1 s)
    signoff: PASS a_occ_spares (32 s)
    signoff: PASS a_top_spares (37 s)
    signoff: PASS a_spares_fault (31 s)
    signoff: PASS a_top_signoff (1391 s)
    signoff: PASS a_ir_split (6 s)
    signoff: PASS b_occ_layout (1933 s)
    signoff: PASS b_top_synth (25 s)
    signoff: PASS b_top_layout (2504 s)
    signoff: PASS b_occ_signoff (523 s)
    signoff: FAIL b_occ_floorplan (10 s)   starting utilization 51.0%, target 54%
    signoff: PASS b_top_floorplan (15 s)
    signoff: PASS b_chip_tracks (90 s)
    signoff: PASS b_scan_flush (193 s)
    signoff: PASS b_xstate (2 s)
    signoff: PASS b_flat_timing (136 s)
    signoff: PASS b_slvt (2 s)
    signoff: PASS b_occ_spares (24 s)
    signoff: PASS b_top_spares (34 s)
    signoff: PASS b_spares_fault (30 s)
    signoff: PASS b_top_signoff (1448 s)
    signoff: PASS b_ir_split (4 s)
    signoff: 31 passed, 1 failed

Sign-off
--------

The table gives the sign-off runs of this build.

=============================  =============  =============  =============  =============
Figure                         Partition A    Top A          Partition B    Top B
=============================  =============  =============  =============  =============
Verdict                        SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup, SS                      +46.9 ps       +15.9 ps       +76.5 ps       +7.5 ps
Hold, FF                       +7.2 ps        +7.7 ps        +5.1 ps        +2.7 ps
Slew at SS, worst pin          262.3 ps       277.6 ps       274.6 ps       311.6 ps
Power, TT workload             52.90 mW       234.71 mW      52.95 mW       234.86 mW
Static IR drop, VDD            0.23%          1.84%          0.23%          1.84%
Placed cells                   27,957         20,236         28,086         19,919
Cell area                      3,697 um2      2,756 um2      3,718 um2      2,724 um2
=============================  =============  =============  =============  =============

The slew limit is 320 ps. Top B's worst pin (``u_link0/_622_/Y``) keeps
8 ps, so the margin of 30% covers this build's routes with little to
spare on that net.

Slew repair at the tops
-----------------------

At 30% under the limit, the global route stage's repair found 389 (A) and
405 (B) nets over its target, resized 219 and 236 cells and added 389 and
387 buffers, against 64 and 69 resized and 262 and 257 added in run 312.
Setup after that stage was +41.5 ps (A) and +41.9 ps (B). After the
detailed route, top B had no miss and its repair stage changed nothing.
Top A missed setup by 1.6 ps at SS, and its repair stage resized 55
cells, added 124 buffers and 22 hold buffers, routed every net again and
then reported::

    [INFO FLW-0803] 0 slew, capacitance or fanout violations after the ECO

The setup that the tops keep at sign-off fell from +43.7 and +27.8 ps
(run 312) to +15.9 and +7.5 ps. Part of that is the margin's buffers and
part the new placement, and the two were not separated.

Spares
------

The spare groups now come after the tree's scan output cells and the
repair buffers, and the spare check passes at all four levels.

=============================  =============  =============  =============  =============
Figure                         Partition A    Top A          Partition B    Top B
=============================  =============  =============  =============  =============
Groups (covering)              18 (0)         43 (2)         18 (0)         40 (1)
Spares                         306            387            306            360
Share of released cells        1.12%          1.95%          1.11%          1.84%
Largest distance to a group    14.9 um        20.5 um        15.9 um        21.1 um
=============================  =============  =============  =============  =============

The check's limit is 22 um. The covering group ``x0`` of each top takes
``scan_out_gate_16`` at the west edge, 38.9 um from the grid groups, and
top A's ``x1`` takes ``input167``. Top A's repair stage added its 146
cells after the spares, and none of them left the plan.

Project checks
--------------

Flat timing of both levels passed at every corner: setup +15.9 ps (A) and
+7.5 ps (B) at SS and hold +7.2 ps and +2.7 ps at FF, the latest partition
input 378.2 ps (A) and 397.1 ps (B) after the partition's clock against
450 ps, and the latest output 400.6 and 422.1 ps against 520 ps. The scan
flush passed on 4 chains of 3,118 flops and 18 chains of 15,608 flops
(A), and 3,153 and 15,748 (B). IR drop of both levels is 2.07% on VDD and
1.36% on VSS against 3%. SLVT is 0.5% of the partition's cells and 0.7%
of the top's. The floorplan, chip track, four-state and spare-fault
checks passed. Revision B's partition starts at 51.0% utilization against
about 54%; the same figure as in runs 311 and 312, whose README table
gave 51.2% from release 1.2 by mistake.

Outline and pins
----------------

The outline and every signal pin of the four final DEFs equal release
1.2's floorplans built at commit 40391ec, compared as in run 311: 197 pins
of each partition and 493 of each top.

Release
-------

``signoff run --release`` ran on the four configurations at once, each
with ``-j 4`` and its own ``--out``, from 22:35 to 23:08, and each gave
``SIGNOFF PASS`` with the same figures as the runs above and the lock and
record checks passed::

    SIGNOFF PASS prach_occ-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_occ-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS prach_top-b: 31 passed; not applicable: antenna, rebuilt, faults

By the design's own benches alone, which bind at a release, the mutant
share is 96.7% at every level. The survivors are the window unit's clock
gate enable stuck at 1 (both partitions), a bank gate's test enable
inverted (both tops) and, among the control mutants of partition A, the
inverted ``current_minus`` of ``occ_detect``, as in release 1.2.

``make handoff VARIANT=a`` and ``VARIANT=b`` then ran in the clone, checked
out at commit 0b992cb (records and documents only after 8aa9f2d), and
wrote 35 files each. They built the top's fast and typical views, which
the sign-off steps do not need, and no stage.

Picture
-------

``prach_top_a13_routed.png`` is top A of this run, drawn by the routed
image script from its GDS and spare map: signal layers M2 to M4 in blue,
M7 in red and the spare groups in green.

CI
--

``.ci/run`` of c0caff5, which holds this run's flow and every record and
document above, passed 17 of 17 steps in 841 s from a fresh clone with an
empty ``HOME`` and no build link, after the release runs.
