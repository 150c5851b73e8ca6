.. ----------------------------------------------------------------------------
.. 308-release-1-2-partition.rst  Release 1.2: spare stage on partition A
.. ----------------------------------------------------------------------------

308 Release 1.2: the spare stage on partition A
===============================================

Run 308 rebuilt release 1.0 of both revisions and release 1.1 of revision
A on a new machine from the commits of this run (3b468b4 to 523d4e5), with
an empty build folder, level by level by hand rather than by ``make
signoff``, and then took the spare stage of release 1.2 through four tries
on partition A of revision A, which passes sign-off but for its record row.
It was stopped at the top of release 1.2 and before revision B's ECOs, for
the session's time.

Release 1.0 and release 1.1 rebuilt
-----------------------------------

Release 1.0's stage inputs are those of run 306, and release 1.1's differ in
the patch stage's sweep order only (run 307). Partition A of release 1.1
came out of the patch stage byte for byte as in run 307's runs by name, and
its route stage took 2,463 s with two whole-database routes, as in run 306.
Against run 306 it compares as below (``signoff run`` of
``prach_occ_a11.toml``, not ``--record``, so that its record check compared
the figures with run 306's row of ``runs/signoff.csv`` and passed).

=====================================  ==============  ==============
Partition A, release 1.1               Run 306         Run 308
=====================================  ==============  ==============
Verdict                                SIGNOFF PASS    SIGNOFF PASS
Setup, SS                              +25.3 ps        +22.6 ps
Hold, FF                               +7.3 ps         +7.3 ps
Wire length                            141,770 um      141,770 um
Nets outside the change rerouted       104             104
=====================================  ==============  ==============

Top A of release 1.1 was rebuilt on that partition as well. Its patch
stage added, removed and resized 136, 70 and 3 cells, and its route moved
138 nets outside the change, as in run 306; its sign-off run was not made.
Run 305 had +22.6 ps as well. The setup slack follows the route of four
nets outside the change, which the whole-database routes draw one way or
the other; the patch database no longer depends on the heap layout, so two
builds of this commit must now repeat, which two builds of release 1.2 are
to show.

Memory
------

Two stages were ended by the kernel for memory, with no result:

=====================================  ==========================================================
Stage killed                           Running at the same time
=====================================  ==========================================================
Top A detailed route (16.9 GB)         Top B detailed route, partition A's release 1.1 route
Top B ECO route (19.6 GB)              Partition A's first spare route, a partition sign-off run,
                                       top A's clock tree
=====================================  ==========================================================

Three detailed routes exceed the 47 GB of this machine. Every detailed
route (``5_2_route``, ``5_3_eco`` and the release route stage) now waits in
``scripts/heavy.sh`` for one of two lock slots, and no stage was killed
after that. ``make signoff`` builds a revision's partition ECOs beside its
release 1.0 top, which the slots keep to two routes at once.

Spare placement
---------------

The stage placed 18 groups of 17 cells on partition A (a 6 x 3 grid of
20 um), 306 spares in all. The tie nets were routed with every other net
held, and the result checked with every net plain (``eco_drc.tcl``).

=====================================  ===============  ===============  ===============
Placement                              1: legalizer     2: wiring cost   3: and M2 check
=====================================  ===============  ===============  ===============
Window sites under released wiring     not measured     548 of 2,952     578 of 2,952
Registers whose M2 meets released M2   not measured     not measured     14 of 36
Held route: router markers             3                0                0
Rule check: new two-object markers     59 (96 nets)     42 (40 nets)     42 (40 nets)
=====================================  ===============  ===============  ===============

In placement 1 the legalizer put each group around its place with no
regard to the wiring above. The held route left three shorts on M2 between
tie nets and held nets, and with those three nets released, the rule check
still found 59 new markers, most of them shorts and end-of-line spacing on
M2 between held wires and the tie nets or the spare registers' own M2
shapes. Only a route of the whole database clears those, and in release 1.1
that moved 104 nets.

Placements 2 and 3 take windows of free sites within 10 um of the group's
place and count each site under released M1 or M2 wiring as 3 um of extra
distance. Sites clear of such wiring are scarce on the partition: 10,836 of
195,309 free sites, in only 35 runs long enough for an SDFHx1 with its
padding. Placement 3 also keeps a register's own M2 shapes off released M2
wherever a window allows, which left 14 of the 36 registers on released M2.
The markers of the rule check stayed the same in count, since those 14
registers and the tie nets' shorts against held wires make most of them.

With placement 3, a route stage of its own (``scripts/spare_route.sh``,
commit 8111fc0) released the held nets named in new markers and routed
them again with the tie nets, round by round, before the release route
stage. It did not converge:

=====  ===========  ===============  ====================  =================
Round  Nets routed  Router markers   New rule markers      Held nets released
=====  ===========  ===============  ====================  =================
1      18           0                42 (40 nets)          30
2      48           0                14 (25 nets)          14
3      62           0                7 (12 nets)           7
4      69           0                8 (13 nets)           7
5      76           7                21 (24 nets)          18
=====  ===========  ===============  ====================  =================

Each released net is rerouted, and in rounds 4 and 5 the rerouted nets
made new markers of their own against other held wires, so the count of
rerouted nets rose past 76 and kept rising. The stage was stopped in
round 6 and taken out of the flow (commit 523d4e5). The spares now
take the release 1.1 route stage as it is, whose whole-database routes
clear the markers and move existing nets, as below.

Partition A of release 1.2
--------------------------

With placement 3 and release 1.1's route stage, the held route of the 18
tie nets left no router marker, the rule check found new markers as in the
table above, and one whole-database route cleared them (route stage
1,411 s). ``make occ-check-spares`` passed, its faulted twin failed as it
must (the clocked spare register and the missing inverter), and the wire
comparison failed, as expected::

    spares: 306 cells, 1.11% of 27488 released standard cells
    spares: 612 inputs, largest tie fanout 34
    spares: largest distance to a group 16.6 um (hold3910), limit 22 um
    SPARES PASS
    eco_wires: FAIL, 54 untouched nets changed, 0 unrouted, 0 open

``signoff run`` of ``prach_occ_a12.toml`` (``-j 8``, not ``--record``)
passed 29 checks, frozen among them (``except = ["spare_*"]`` allowed 288
netlist changes and 36 clock-tree changes, the spare registers), and failed
only the record check, since ``runs/signoff.csv`` has no row for
``prach_occ-a12`` yet. Its figures against partition A of release 1.1 in
this run:

=====================================  ==============  ==============
Partition A                            Release 1.1     Release 1.2
=====================================  ==============  ==============
Setup, SS                              +22.6 ps        +22.2 ps
Hold, FF                               +7.3 ps         +7.1 ps
Power, TT, workload                    52.974 mW       52.976 mW
Cell area                              3,679.7 um2     3,713.8 um2
Wire length                            141,770 um      142,570 um
Nets outside the change rerouted       104             54 (miss)
=====================================  ==============  ==============

The picture ``prach_occ_a12_routed.png`` shows the partition with its
spares as green squares at each spare's origin (``scripts/routed_image.py``,
300 pixels wide).

Top A of release 1.2: spare stage only
--------------------------------------

The top's spare stage ran once on top A of release 1.1 before the run was
stopped, and its route did not. On that stage's database the spare check
fails on reach: 38 groups (the plan estimated 35) hold 418 spares, 2.17% of
19,298 released cells, and ``scan_out_gate_16`` lies 38.8 um from the
nearest group, against the plan's 22 um. A group stands at the released
cell nearest to its grid cell's centre, and where a grid cell's cells lie
far apart, as at the west margin, some of them are left far from every
group. The plan needs a group for every cell that no group reaches.

Top bench: a clear against a read
---------------------------------

The release 1.1 top bench's overload test gained a step that sweeps a
write-1-to-clear of the overload and done bits of partition 2 one clk cycle
at a time across their event, ten steps, and compares each with a read of
IRQ_STATUS set up in the same pclk cycle (interface specification, sections
6.1 and 8). It passed on release 1.1's RTL of both revisions in Verilator
(``+test=overload_r11`` and ``+test=overload_b_r11``, 131.4 us simulated).
On a copy whose clear wins over the event it failed in the event's own
cycle, as it must::

    note: step 1243 (pclk slot 249, beats 2 cycles late): read 000, after the clear 000
    BENCH FAIL at 65559000 ps (overload clear against a read): step 1243: a read of the same timing returned overload 0, the clear left it 0

CI of commit 8111fc0 ran it in its release 1.1 function steps and passed
32 of 32 steps in 1,404 s, beside two layout runs of this run at a lower
priority.

Not run
-------

The route of top A's spares, revision B's ECOs of releases 1.1 and 1.2,
the tops' sign-off runs of releases 1.1 and 1.2, a ``--record`` run of
release 1.2, and a second build for the comparison of
final DEFs did not run in this session.
