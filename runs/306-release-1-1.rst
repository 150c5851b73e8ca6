.. ----------------------------------------------------------------------------
.. 306-release-1-1.rst  Release 1.1: make signoff of one commit, release runs
.. ----------------------------------------------------------------------------

306 Release 1.1: make signoff of one commit, and the release runs
=================================================================

Run 306 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit
6c6c38f, with an empty ``build/``, no build link and an empty ``HOME``, on
15 cores. It built release 1.0 of both revisions of both levels from
synthesis to GDS, ran both ECOs of both revisions on those databases,
then ran ``signoff run`` on the eight configurations and the project's
own checks. It ended after 16,070 s (4 h 28 min) with 48 of 54 steps
passed. The six failed steps are the rows in ``signoff/pending``: revision
B's starting utilization (releases 1.0 and 1.1) and the four wires-kept
targets of the ECO. After it, ``signoff run --release`` ran on the four
release 1.1 configurations against the same build folder, each partition
before its top, and ``make handoff`` wrote both revisions' 1.1 sets.

Commit 6c6c38f differs from run 305's flow (d745e78) in one loop of the
patch stage, which marked the nets of new cells a second time. The patch
stage's cell counts and changed nets came out the same as run 305's at
all four levels; the cells' places and connections were compared, and
are the same, at both partitions only. The tops' final DEFs equal run
305's.

Steps and wall time
-------------------

::

    signoff: PASS a_occ_layout (1759 s)
    signoff: PASS b_occ_layout (1816 s)
    signoff: PASS a_top_layout (4199 s)
    signoff: PASS b_top_layout (4279 s)
    signoff: PASS b11_occ_eco (1704 s)
    signoff: PASS a11_occ_eco (2319 s)
    signoff: PASS b11_top_eco (2348 s)
    signoff: PASS a11_top_eco (3608 s)
    signoff: PASS a_occ_signoff (667 s)
    signoff: PASS a_top_signoff (1425 s)
    signoff: PASS b_occ_signoff (638 s)
    signoff: PASS b_top_signoff (1476 s)
    signoff: PASS a11_occ_signoff (688 s)
    signoff: PASS a11_top_signoff (2999 s)
    signoff: PASS b11_occ_signoff (651 s)
    signoff: PASS b11_top_signoff (3034 s)
    signoff: FAIL b_occ_floorplan (9 s)      FLOORPLAN FAIL: starting utilization 51.2%, target 54%
    signoff: FAIL b11_occ_floorplan (13 s)   FLOORPLAN FAIL: starting utilization 51.2%, target 54%
    signoff: FAIL a11_occ_eco_wires (29 s)   eco_wires: FAIL, 104 untouched nets changed, 0 unrouted, 0 open
    signoff: FAIL a11_top_eco_wires (34 s)   eco_wires: FAIL, 138 untouched nets changed, 0 unrouted, 0 open
    signoff: FAIL b11_occ_eco_wires (30 s)   eco_wires: FAIL, 129 untouched nets changed, 0 unrouted, 0 open
    signoff: FAIL b11_top_eco_wires (40 s)   eco_wires: FAIL, 115 untouched nets changed, 0 unrouted, 0 open
    signoff: 48 passed, 6 failed

Every other project check passed for each of the four variants: both
floorplan checks (but the row above), chip tracks, scan flush, four-state
reset, flat timing at SS, TT and FF with every boundary within budget,
SLVT share, drop split, and the wire comparison's fault run, which failed
as it must.

Release 1.0 rebuilt
-------------------

Each of the four release 1.0 sign-off runs recorded the same figures as
run 114 (``runs/signoff.csv`` unchanged in those rows), and the flat
timing gave run 114's figures: revision A +20.8 / +5.0 ps, budgets 375.0 /
322.1 ps at SS; revision B +17.8 / +7.7 ps, 390.8 / 444.6 ps. The final
DEF of each release 1.0 level is byte for byte that of run 303's build.

Release 1.1
-----------

The ECO stages took the same steps as in run 305:

=====================================  ============  ============  ============  ============
ECO stage                              Part. A       Part. B       Top A         Top B
=====================================  ============  ============  ============  ============
Cells added / removed / resized        57 / 42 / 0   53 / 42 / 0   136 / 70 / 3  135 / 72 / 2
Kept nets into a partition changed     -             -             2 of 533      1 of 532
Changed nets                           124           123           309           313
Held route: router markers             0             9             44            25
Rule check: new two-object markers     62            91            145           123
Whole-database round 1: new markers    1             0             2             0
Round 2 (their nets unrouted)          0             -             0             -
Route stage time                       2,055 s       1,428 s       3,386 s       2,105 s
=====================================  ============  ============  ============  ============

Sign-off (``make signoff``, ``-j 4``, with ``--record``) and release runs
(``signoff run signoff/NAME.toml --release -j 7`` for the partitions and
``-j 6`` for the tops, ``--out build/signoff_release/NAME``, from the
project's root with ``build`` linked to this clone's build folder, so
that the lock check compared the locked limits too):

=====================================  ==============  ==============  ==============  ==============
Check                                  Partition A     Partition B     Top A           Top B
=====================================  ==============  ==============  ==============  ==============
``signoff run --record``               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
``signoff run --release``              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup, SS                              +25.3 ps        +45.6 ps        +21.5 ps        +17.3 ps
Hold, FF                               +7.3 ps         +6.7 ps         +5.8 ps         +7.9 ps
Power, TT                              52.97 mW        52.97 mW        235.04 mW       234.95 mW
Scan flush                             4 chains,       4 chains,       18 chains,      18 chains,
                                       3,118 flops     3,153 flops     15,604 flops    15,744 flops
Nets outside the change rerouted       104 of 27,829   129 of 27,752   138 of 19,543   115 of 19,659
=====================================  ==============  ==============  ==============  ==============

The partitions' release runs passed 30 checks each (not applicable:
antenna, rebuilt, levels, faults) in 460 s and 436 s, and the tops'
31 checks each (not applicable: antenna, rebuilt, faults) in 1,298 s and
1,327 s. The lock check compared the locked limits, and the record check
found every figure equal to run 306's own ``--record`` figures. The release runs
list the clock-gate survivors of release 1.0 (the window unit's gate
enable stuck at 1 in the partition, a bank gate's test enable inverted
at the top) and, in partition A, the inverted ``current_minus``.

Partition B and both tops came out byte for byte as in run 305 (final
DEF). Partition A did not: the whole-database routes that clear the held
route's markers drew four nets outside the change a little differently
(``clknet_0_u_input/input_clk``, ``pass_data[46]``, ``u_accum/_0130_``
and ``u_accum/_0524_``, 29 lines of the DEF), and its setup slack is
+25.3 ps against run 305's +22.6 ps, with a wire length of 141,770 um
against 141,771. The count of rerouted nets is the same. The patch
stage's dead-gate sweep visits its candidates in the order of their
object handles, and its list of removed cells came out in another order
in both partitions (the same cells); whether that or the router made the
difference was not tested. Since partition B's order changed too and its
layout did not, the build repeats exactly at the pinned thread counts for
release 1.0 and for three of the four release 1.1 levels only. The
picture ``prach_occ_a11_routed.png`` is partition A of this run
(``scripts/routed_image.py``, 300 pixels wide); that of top A from run
305 stands, since top A's final DEF is the same.

Hand-off
--------

``make handoff VARIANT=a11`` (337 s) and then ``VARIANT=b11`` (355 s) ran on
this build beside the tops' release runs, which passed. Each wrote 33
files to ``build/handoff/VARIANT`` and exited 0. They built the top's fast and
typical timing views, which ``make signoff`` does not need, and redid no
layout stage.

CI
--

``.ci/run`` in a fresh clone of commit 6c6c38f, with an empty ``HOME``:
32 of 32 steps passed in 823 s, beside this run's layouts.
