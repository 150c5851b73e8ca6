.. ----------------------------------------------------------------------------
.. 104-top-routed-views.rst  Top placed against the routed partition's views
.. ----------------------------------------------------------------------------

104 Top on the routed partition's views
=======================================

Run 103 placed the top through a scratch copy of two flow scripts. This run
uses the generic flow alone, after three fixes to it: top synthesis reads
the partition's slow view and waits for it (a clean checkout failed with
``unknown module 'prach_occ'``), scan stitching finds instances through the
timer (``findInst`` missed every name with brackets), and the flow check
excepts only the scan data endpoints that the functional mode false-paths
(``check_setup`` listed ``u_occ0/scan_in[0]`` and the like). By the time it
ran, the partition had been routed, so its LEF and Liberty views come from
the routed database with extracted parasitics.

::

    3_2_place_dp  worst slack max 75.8   tns max 0.0
    check_3_2_place_dp: 7 macros checked, placement legal, supplies connected
    FLOORPLAN CHECK PASSED (chain 16: 2,937 flops on clk, chain 17: 83 on pclk)

The figures before and after are listed below.

============================== ===================== =====================
Figure                         103                   104
============================== ===================== =====================
Partition views                placed, no tree       routed, extracted
WNS, TNS, ps                   +88.0, 0              +75.8, 0
Cells placed (no taps)         16,128                16,110
Standard-cell area, um2        2,321                 2,319
LVT, RVT, SLVT                 43%, 57%, 0%          43.4%, 56.6%, 0%
Density overflow               0.10                  0.10
============================== ===================== =====================

The worst paths run from the ``rpt_tready`` port through five cells into
the report stream's output skid register. The paths into and out of the
partitions now carry the routed partition's clock-to-output and setup
figures, but the top still has no clock tree, so the partitions' insertion
delay is not yet balanced against the top's own registers. Hold is not
judged before the tree.
