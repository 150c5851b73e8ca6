.. ----------------------------------------------------------------------------
.. 105-top-clock-and-route.rst  Top clock tree and global route
.. ----------------------------------------------------------------------------

105 Top clock tree and global route
===================================

These runs took the top from placement to global route against the routed
partition's views (run 008). Five of them failed, each for a reason found
in its reports, and each fix went into the next run.

Clock wires confined to M4 to M6
--------------------------------

The first tree put the partitions' clk pins on a trunk of their own and
held the register tree back by the partition's insertion delay (232 ps at
SS). The tree looked sound at the clock tree stage, but global route read
more than a nanosecond of insertion.

::

    4_1_cts slow     setup +21.3 ps, hold -71.4 ps
    5_1_grt.routed   setup -811.4 ps, hold -597.8 ps
    1188.1 clock network delay (propagated)     (455 ps at the tree stage)

The partitions block M1 to M6, and with clock wires confined to M4 to M6
every branch from one strip to the other went round them. Clock wires may
now use M7.

Branch buffers over the partitions
----------------------------------

With no rows in the channels, the tree builder still put its branch
buffers over the partitions, and legalization moved them up to 64 um into
the strips.

::

    SKEW prelegal  slow min 432.9 max 516.3
    max displacement           63.9 u
    SKEW postlegal slow min 386.8 max 587.9

The top's registers lie only in the south strip, the north strip and the
east column, so each region now has a tree of its own from a root at its
centre (``flow/prach_top/clock.tcl``). Skew after legalization fell from
201 to 62 ps at SS.

Partitions blocked on M7 at global route
----------------------------------------

Global route needed 30 to 50 extra iterations, and with no overflow left
the routes between the strips had long detours. Its congestion report at
the first iteration showed vertical edges of zero capacity over every
partition. Removing the chip's M7 tracks, the partition's obstructions, its
supply pins or the whole supply grid left them at zero. Removing the four
instances cleared them. The global router thus takes a partition as
blocked on M7 as well, and every net between the strips must run through a
channel or the east column. The channels have rows again, behind soft
blockages, so that repair can buffer such nets there.

Crossbar strip too narrow
-------------------------

At 20 um the south strip was the most congested region, and global route
detoured the partition clock trunk and the crossbar's nets through it.

::

    118.3   11.8   19.0   24.7 ^ block_clkroot_clk/Y (BUFx12_ASAP7_75t_L)
     10.9   58.2  605.1  629.8 ^ block_clktrunk_clk_east_0/Y
     99.0  367.0   67.0 1045.6 v u_xbar/place2254/Y (BUFx2_ASAP7_75t_L)
      1.0   95.1 1078.3 2123.9 v u_xbar/_10167_/Y (OA211x2_ASAP7_75t_R)

The strip is now 30 um (29.16 um on the row grid), which makes the die
327.94 um x 173.88 um (1.89:1).

Regions overtaking each other
-----------------------------

Region balance added a delay buffer (about 35 ps) to each region more than
10 ps behind the slowest. Two regions then overtook each other in turn until
the limit of 24 buffers, and the registers' mean arrival reached 709 ps.
The window is now 20 ps, more than half a buffer's delay.

Results
-------

All figures are the flow's own, at SS for setup and FF for hold, with the
partitions as their timing views.

================================== ================ ================
Figure                             First tree       Final run
================================== ================ ================
Setup after the tree, ps           +21.3            +20.7
Hold after the tree, ps            -71.4            +10.0
Register skew slow / fast, ps      77 / 63          84 / 93
Partition pin error slow, ps       -25 to +4        -9 to -2
Global route, extra iterations     30 to 50         11 (32 s)
Setup / hold at global route, ps   -811 / -598      -69 / -22
Setup / hold after repair, ps      not reached      +14.1 / +10.0
================================== ================ ================

The partition pin error is a pin's arrival plus the partition's insertion
delay less the registers' mean arrival. The register skew of the final run
is above the first tree's, since the south region's mean lies about 15 ps
after the other two. Flat timing across both levels was not run on these
databases.
