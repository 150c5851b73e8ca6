.. ----------------------------------------------------------------------------
.. 005-sort-depth-32.rst  Placed partition at SORT_DEPTH 32
.. ----------------------------------------------------------------------------

005 Sorter depth 32
===================

The first synthesis at ``SORT_DEPTH`` 64 gave 34,799 cells, 39% above the
planned 25,000 per partition, and the sorter alone took 19,906 of them. The
partition was synthesized again at 32, 40 and 48 with the same settings
(hierarchical Yosys at SS, abc_speed mapping). Its totals were 25,796, 29,520
and 31,820 cells, so 32 comes nearest to the plan and was set as the default.

With the smaller sorter the standard-cell area after the scan swap fell from
4,440 to 3,310 um2. The outline was derived again for 50% starting
utilization (section 7 of the specification), giving a core of
63.072 x 125.28 um. The south edge then had too few M5 slots for the sample
pins at an 8-track pitch (``PPL-0107 Invalid pin placement``), so the pin
pitch is now 4 tracks (0.512 um).

::

    2_1_floorplan  utilization_pct 50.1
    3_2_place_dp   worst slack max 135.6   tns max 0.0
    FLOORPLAN CHECK PASSED (3114 scan flops on 4 chains)

The figures before and after are listed below.

============================== ===================== =====================
Figure                         004 (depth 64)        005 (depth 32)
============================== ===================== =====================
Cells placed (no taps)         33,437                25,082
Standard-cell area, um2        4,519                 3,407
Core, um                       71.28 x 142.56        63.072 x 125.28
Utilization, floorplan/placed  49.5% / 51.0%         50.1% / 51.6%
WNS, TNS, ps                   +118.9, 0             +135.6, 0
Scan flops, chains             3,976 on 4            3,114 on 4
LVT share, SLVT share          38.9%, 0%             35.8%, 0%
============================== ===================== =====================

The worst path now runs from the phase register of ``u_ctrl`` to the
detector's load enable (14 cells), followed by the input stage's partial
products and the sorter's compare-and-shift, all with more than 135 ps to
spare. Nothing was routed, and hold is not yet judged.
