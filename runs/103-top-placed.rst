.. ----------------------------------------------------------------------------
.. 103-top-placed.rst  Placed top, revision A base
.. ----------------------------------------------------------------------------

103 Placed top
==============

This run takes the top from RTL through synthesis against the partition's
slow view, the scan swap, the floorplan of run 101, the grid of run 102,
global placement with its two scan chains, electrical repair and legal
placement. The partitions are their abstracts from the placed partition,
64.8 um by 127.4 um.

::

    [INFO FLW-0303] scan chain 16: 2937 flops
    [INFO FLW-0303] scan chain 17: 83 flops
    [INFO RSZ-0098] No setup violations found
    worst slack max 88.0

Placement density
-----------------

With the partition's placement density of 0.60, the top's logic packed into
a band of about 4 um along the partitions' north edges, where their pins
are. Global routing then overflowed two M2 tiles of the bus strip.

::

    M2              663577        164239           24.75%             1 /  0 /  2

At 0.40 the overflow was gone, but the sample port slices spread away from
their pins, and ``smp1_tvalid`` to its skid register kept 2 ps. At 0.50,
with a 50 ps setup margin for repair, neither happened.

================ ========= ========= ================
Density          WNS ps    TNS ps    Routing overflow
================ ========= ========= ================
0.60             +90.2     0         2 (M2)
0.40             +2.0      0         0
0.50             +106.7    0         0
================ ========= ========= ================

These three placements used the 73.0 um partition and a flat netlist. The
final run below used the 64.8 um partition and density 0.50, with the
top's units kept as separate modules for the report by unit. Keeping them
cost 17 ps (+105.0 ps flat).

Results
-------

The top met its functional clock at placement with the figures below.
Timing is at the slow corner in functional mode with placement parasitics
and ideal clocks.

============================== ===============================
Figure                         Value
============================== ===============================
WNS, TNS, ps                   +88.0, 0
Cells (no taps)                16,128
Standard-cell area, um2        2,321
Scan flops, chains             3,020 on 2 chains (2,937 clk, 83 pclk)
Die, um                        327.94 x 165.24
Utilization, floorplan/placed  11.0% / 11.6%
LVT, RVT, SLVT                 43%, 57%, 0%
Routing overflow               0
Static drop, worst of 4 pads   1.55% VDD, 1.76% VSS (estimate)
============================== ===============================

Cells by unit after placement are listed below.

=========== ======= =========
Unit        Cells   Area um2
=========== ======= =========
u_xbar      8,169   1,164.6
u_rptmerge  2,660   416.3
u_regs      2,045   297.1
u_apb       664     102.1
u_link0     602     95.2
u_link1     597     94.1
u_thrtab    492     75.8
u_reset     25      3.8
top level   874     72.5
=========== ======= =========

The worst path of each group is listed below.

========================= ====== ============================================ =======================================
Group                     Slack  Start                                        End
========================= ====== ============================================ =======================================
report input              +88.0  ``rpt_tready`` (port), 5 cells               ``u_rptmerge/u_output.skid_data[14]``
clk, register to register +177.8 ``u_reset/top_rst_n``                        ``u_regs/irq_status[5]``
sample input              +185.1 ``smp0_tvalid`` (port)                       ``u_xbar/g_port[0]`` skid register
report buffer input       +232.5 ``u_rptmerge/g_input[2].u_slice.out_valid``  ``u_rptmerge/g_bank[1]``, ``wd_in[4]``
report output             +233.4 ``u_rptmerge/u_output.out_data[1]``          ``rpt_tdata[1]``
sample output             +318.8 ``u_xbar/g_port[2].u_port.u_slice.in_ready`` ``smp2_tready``
out of a partition        +385.7 ``u_occ2/in_tready``                         ``u_xbar/g_partition[2]`` skid register
into a partition          +392.3 ``u_reset/top_rst_n``                        ``u_occ0/rst_n``
crossings and resets      +735.1 ``u_apb/hold_wdata[6]``                      ``u_apb/access_wdata[6]``
========================= ====== ============================================ =======================================

The partition's timing views come from its placement, before its clock
tree. They give the clock pin 531 fF and a clock tree path of 0 to 1,374 ps,
through its unbuffered clock gates, and with it OpenSTA puts the partition's
outputs at -1,168 ps. The paths out of a partition therefore show about
1,700 ps of slack as the flow reports them. The figure above was read with
the clock tree path taken out of a copy of the slow view, which stands for a
top tree that reaches each partition's clock pin early by its insertion
delay. It must be read again on the views after the partition's clock tree.

Not run: hold, the clock tree and routing. The sign-off early run on this
database passed its constraint and tap checks (``SIGNOFF PARTIAL``).
