.. ----------------------------------------------------------------------------
.. 004-placed-base.rst  Placed partition, revision A base
.. ----------------------------------------------------------------------------

004 Placed partition
====================

This run takes the partition from RTL through synthesis, the scan swap, the
floorplan, the power grid, global placement with scan stitching, electrical
repair and legal placement. It is the base that the clock tree starts from.
No timing repair ran (``PLACE_REPAIR_TIMING = 0``), and every cell is LVT or
RVT as synthesis mapped it.

::

    3_2_place_dp: 19 s
    worst slack max 118.9
    tns max 0.0
    [INFO GPL-0041] Total routing overflow: 0.0000
    FLOORPLAN CHECK PASSED

Results
-------

The partition met its functional clock at placement with the following
figures.

============================== ===============================
Figure                         Value
============================== ===============================
WNS, TNS, ps                   +118.9, 0
Cells (no taps)                33,437
Standard-cell area, um2        4,519
Scan flops, chains             3,976 on 4 chains of 994
Clock gates                    16 (ICGx1)
Core, um                       71.28 x 142.56
Utilization, floorplan/placed  49.5% / 51.0%
LVT, RVT, SLVT                 38.9%, 61.1%, 0%
Density overflow               0.10, no routing overflow
============================== ===============================

Cells by unit after placement are listed below.

=========== ======= =========
Unit        Cells   Area um2
=========== ======= =========
u_sort      18,288  2,435.0
u_input     5,293   660.5
u_detect    3,084   475.6
u_accum     2,227   360.9
u_window    2,068   276.6
u_report    1,181   163.1
u_ctrl      561     84.8
top level   735     62.8
=========== ======= =========

Worst paths
-----------

The worst paths end in the detector and the report queue, and both start at
an input port. Each unit's worst path is listed below, with the logic cells
on it between the start and the end register.

========== ======= ======================================= ======================================
Unit       Slack   Start                                   End
========== ======= ======================================= ======================================
u_detect   +118.9  ``thr_ready`` (port), 7 cells           ``requested[6]``
u_sort     +121.7  ``u_ctrl/noise_rank[1]``, 10 cells      ``noise_floor[8]`` (rank select)
u_report   +146.6  ``rpt_tready`` (port), 5 cells          ``queue_data[128]``
u_input    +153.5  ``sample[47]``                          ``g_lane[1].partial_held[19]``
u_sort     +178.9  ``g_copy[7].value[17]``                 ``g_group[7].stored[0][104]``
u_accum    +186.5  ``select_bank[3]``                      ``write_data[31]``
u_window   +225.8  ``u_ctrl/phase[1]``                     ``last_1``
========== ======= ======================================= ======================================

The ports ``thr_ready``, ``rpt_tready``, ``in_tvalid``, ``cfg_arm`` and
``cfg_abort`` pass through 3 to 7 logic cells after their port buffer before
a register, where the partition is meant to register every input within two
cells of its pin. The 450 ps budget still closes on all of them here, but the
top's flat timing depends on it. The insertion compare of the sorter, which
the plan expected to be critical, has 179 ps to spare, and the accumulator's
macro paths more than 600 ps (218 ps clock-to-output plus the 10% derate).

Placement picture
-----------------

The picture (``make image``) shows the input stage along the south edge under
the banks, the accumulator in the lower half of the channel between the bank
columns, the sorter over the whole north half and down both outer margins,
the detector and report unit along the north edge, and the window unit east
of the east bank column and beside the buffers.

Not checked
-----------

Hold, clock skew and the macros' 50 ps hold need the clock tree. The flow's
view, with the scan enable released, has its worst path on the scan enable
itself (+1.3 ps). Routing, static IR drop and sign-off were not run. The
abstract and timing views (``make views``) were written from this placement,
so their clock latency is zero until the tree is built.
