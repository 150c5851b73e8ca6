.. ----------------------------------------------------------------------------
.. 304-release-1-1-placement.rst  Release 1.1: new cells placed at their nets
.. ----------------------------------------------------------------------------

304 Release 1.1 with the new cells placed at their nets
=======================================================

Run 304 is release 1.1's ECO of both levels and both revisions again, in
run 303's build folder, with commit 92ce86f: after the plan's places, the
new cells move together to the mean of their nets' other pins, with every
existing cell fixed (``flow/scripts/eco_place.tcl``). Run 303's tops had
failed sign-off on slew at the change's nets, and top B on setup, since the
new registers and their logic lay 80 um from the register file
(``303-release-1-1-tops.rst``). The new placement is an input of both
levels' patch stage, so both partitions were patched and routed again,
then the tops on their views. Release 1.0's layouts were not touched.
Each ``make`` ran by hand, level by level; no ``make signoff`` of 92ce86f
has run.

Partitions
----------

=====================================  ==================  ==================
Route stage (commit 92ce86f)           Partition A         Partition B
=====================================  ==================  ==================
Cells added / removed / resized        54 / 42 / 0         57 / 42 / 0
Changed nets                           118                 124
Held route: router markers             3                   8
Rule check: new two-object markers     59 (84 nets)        87 (115 nets)
Whole-database round 1: new markers    2 (4 nets)          2 (4 nets)
Round 2 (their nets unrouted)          0                   0
Stage time                             2,672 s             2,773 s
Nets outside the change rerouted       111 of 27,896       144 of 27,822
Abstract (LEF)                         equal to 1.0's      equal to 1.0's
=====================================  ==================  ==================

The stage ran beside the other revision's and in part beside the routing
check of release 1.0's tops, so its time is not comparable with run 303's
(1,721 s and 1,853 s).

=====================================  ==================  ==================
``signoff run --record``               Partition A         Partition B
=====================================  ==================  ==================
Verdict                                SIGNOFF PASS        SIGNOFF PASS
Setup, SS                              +13.7 ps            +45.4 ps
Hold, FF                               +7.4 ps             +6.8 ps
Power, TT                              52.98 mW            52.97 mW
=====================================  ==================  ==================

Partition A's setup fell from +26.5 ps (run 303) to +13.7 ps. Its worst
path is again the input ``rpt_tready`` through its load-enable tree to the
report register ``u_report/rpt_tdata[33]``, now through the new
``eco_cell_99`` (AND2x2, 90 ps at the tree's 158 ps slew), one of the new
flag bits' cells, which the placement moved to its nets' mean.

The first sign-off runs of both partitions failed LVS and DRC: 7,371
shapes of the database were missing from the GDS and 976 cells were not
at their places. The top's ``make`` had rebuilt the partitions' databases
and views but not yet their GDS, which it builds only for the top's own
GDS, so sign-off read run 303's GDS against run 304's database, and its
LVS and DRC checks caught that. ``make occ-gds`` rebuilt the GDS (8 s), and
the runs above are the second ones.

Tops
----

=====================================  ==================  ==================
Patch and route (commit 92ce86f)       Top A               Top B
=====================================  ==================  ==================
Cells added / removed / resized        152 / 70 / 1        154 / 72 / 1
Patch repair: slew violations mended   10 (18 buffers)     8 (15 buffers)
Changed nets                           310                 317
Held route: router markers             36                  35
Rule check: new two-object markers     106 (157 nets)      88 (145 nets)
Whole-database round 1: new markers    1 (2 nets)          2 (4 nets)
=====================================  ==================  ==================

Run 303's patch had mended 21 slew violations at top A with 34 buffers.

Where the changed nets run
--------------------------

Read from top A's database after its first whole-database round
(``eco/cleanup_1.odb``): of the 126 new logic cells (``eco_cell_*``), 114
now lie in the east column with the register file, and 12 in the 10 um
channel between ``u_occ2`` and ``u_occ3`` (x = 220 to 230 um). The changed
nets have 6,542 um of half-perimeter and 9,562 um of wire. Their longest
wires are the register file's decode nets to those 12 cells:
``u_regs/net2580``, 139.5 um of half-perimeter and 257.4 um of wire, and
``net2581``, 146.0 and 255.9 um. A two-pin net from the channel to the
east column (``eco_net_234``, 71.7 um of half-perimeter) has 194.0 um of
wire: it climbs M3 from y = 96 um to the north strip at y = 157 um, crosses
there and comes down again, since the partition ``u_occ3`` between them
(x = 230 to 295 um, y = 30 to 158 um) blocks the layers below M7; another
(``net5257``) goes round through the south strip. The mean of a cell's nets
falls inside ``u_occ3`` for cells pulled both ways, and the legalizer puts
such a cell on the nearest free site, which may be in the channel, on the
far side of the partition from the register file. Neither the plan's
places nor the mean of the nets know that a partition lies across the
wire; the patch's repair, which estimates wires from the places, does not
either.

Sign-off of the tops
--------------------

``signoff run --record`` on each top, ``-j 4``, the two side by side, on
run 304's partitions (whose runs above passed):

=====================================  =========================  =========================
Check                                  Top A                      Top B
=====================================  =========================  =========================
Setup, SS                              -210.3 ps, 6 endpoints     -77.3 ps, 3 endpoints
                                       (-769.3 ps in all)         (-124.3 ps in all)
Slew over 0.32 ns, SS                  47 pins, worst 0.870 ns    17 pins, worst 0.637 ns
Capacitance over, SS                   4 pins, worst 40.8 fF      none
Clock slew over 60 ps, TT              none                       8 pins, 143.9 ps
Routing                                pass                       pass
Hold                                   +6.7 ps                    +11.5 ps
DRC (deck, sampled windows)            pass                       pass
Verdict                                SIGNOFF FAIL, 27 passed    SIGNOFF FAIL, 26 passed
=====================================  =========================  =========================

The worst setup paths run from ``u_apb/access_address[2]`` to
``u_regs/irq_status[9]`` (A) and ``u_regs/irq_status[8]`` (B). Run 303's
tops had +13.1 ps (A) and -38.6 ps (B) of setup and 89 and 46 slew pins
over: the new placement is worse at both tops in setup and in the worst
slew.

Causes, read from top B's final database: the plan ties each new
register's clock pin to the clock leaf nearest its planned place, and all
eight new registers of top B share ``clknet_leaf_46_clk_south_net``, whose
buffer sits in the south strip at (205.0, 27.5) um. The mean of the nets
then moved four of them into the east column (x = 296 um) and four into the
channel between ``u_occ2`` and ``u_occ3`` (x = 227.6 um), up to 90 um from
that leaf, and split each group of four across the partition. Every path
between the halves, and from the register file to the half in the channel,
goes round ``u_occ3``.

The placement was taken back (commit 5e6254d); the ECO places new cells as
in 00c060d again, whose layouts are run 303's. What a next attempt needs,
from these two runs: new cells placed on the register file's side of the
partitions with a cost for a wire that crosses a partition, the new
registers' clock leaf chosen after their places, and the patch's repair
estimating a wire that must go round a partition by its path, not by its
half-perimeter; or a repair on the routed database's parasitics followed
by a route of the nets that it changes, as release 1.0's ECO stage does.
The wires-kept checks gave 111 and 144 partition nets and 109 and 105 top
nets outside the change rerouted (A, B).
