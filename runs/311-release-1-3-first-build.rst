.. ----------------------------------------------------------------------------
.. 311-release-1-3-first-build.rst  First build of release 1.3
.. ----------------------------------------------------------------------------

311 First build of release 1.3
==============================

Release 1.3 mends four faults of the top (sample port drop after a missing
``tlast``, abort discard of the next occasion's profile 0, gaps in the report
stream after back-pressure, and the core reset reaching the APB bridge
unsynchronized) and lays both levels of both revisions out anew, with
release 1.1's logic in the RTL and the spare cells placed by a flow stage
after detailed placement. Run 311 is its first ``SIGNOFF_RECORD=1 make
signoff`` from a fresh clone with an empty ``build/`` and ``HOME``, on 15
cores. It failed: the layouts carry no spare cell, and both tops miss the
slew limit on a few nets. The partitions passed sign-off.

The clone was made at commit e8e0b4a and advanced twice, by fast-forward,
to d3f2f2a at 6 min and to e19e795 at 116 min. Both steps changed only
the top bench, its case files, its run list and revision B's bench patch,
before any step that reads them (the first partition sign-off run started
at 101 min, with the partition bench, which neither step changed; the tops'
runs started after the second step, and revision B's copy was made again
before them). Every layout stage's inputs are the same at all three
commits. A CI run of d3f2f2a and a top layout of revision A in the working
build (below) ran beside it until 14:15.

Steps
-----

::

    signoff: PASS a_occ_layout (3794 s)
    signoff: PASS a_top_synth (22 s)
    signoff: PASS a_top_layout (4154 s)
    signoff: PASS a_occ_signoff (581 s)
    signoff: PASS a_occ_floorplan (10 s)
    signoff: PASS a_top_floorplan (13 s)
    signoff: PASS a_chip_tracks (57 s)
    signoff: PASS a_scan_flush (125 s)
    signoff: PASS a_xstate (1 s)
    signoff: PASS a_flat_timing (99 s)
    signoff: PASS a_slvt (1 s)
    signoff: FAIL a_occ_spares (7 s)       SPARES FAIL: no spare groups
    signoff: FAIL a_top_spares (18 s)      SPARES FAIL: no spare groups
    signoff: FAIL a_spares_fault (4 s)     the faulting script finds no spare to fault
    signoff: FAIL a_top_signoff (1132 s)   electrical
    signoff: PASS a_ir_split (4 s)
    signoff: PASS b_occ_layout (2549 s)
    signoff: PASS b_top_synth (32 s)
    signoff: PASS b_top_layout (4004 s)
    signoff: PASS b_occ_signoff (545 s)
    signoff: FAIL b_occ_floorplan (9 s)    starting utilization 51.2%, target 54%
    signoff: PASS b_top_floorplan (12 s)
    signoff: PASS b_chip_tracks (60 s)
    signoff: PASS b_scan_flush (124 s)
    signoff: PASS b_xstate (2 s)
    signoff: PASS b_flat_timing (99 s)
    signoff: PASS b_slvt (0 s)
    signoff: FAIL b_occ_spares (5 s)       SPARES FAIL: no spare groups
    signoff: FAIL b_top_spares (11 s)      SPARES FAIL: no spare groups
    signoff: FAIL b_spares_fault (3 s)
    signoff: FAIL b_top_signoff (1181 s)   electrical
    signoff: PASS b_ir_split (4 s)
    signoff: 23 passed, 9 failed

It took 9,181 s (2 h 33 min). The partitions' layouts took 63 min (A) and
42 min (B), most of it in detailed routing (28 min) and, in partition A,
the repair stage's full new route after 35 hold buffers (24 min). The tops
took 69 and 67 min.

Cause 1: no spares
------------------

The spare stage wrote ``3_3_spares.odb`` with every group (306 spares in 18
groups in each partition, 315 in 35 groups at top A), and the Makefile made
the clock tree stage depend on it, but ``cts.tcl`` still read
``3_2_place_dp.odb``. So the clock tree and everything after it were built
from the placement without spares. The spare check found none, and its
faulted twin had no spare to fault. Commit 8469ca5 has the tree stage read
the spare stage's database. A partition built at that commit in the working
build shows the spares through the tree stage.

Cause 2: slew at the tops
-------------------------

Both tops fail sign-off's electrical check at the slow corner, and nothing
else::

    prach_top-a  slew/func/SS  1 pins over; worst u_link0/_614_/Y 0.3224 ns (at most 0.32)
                 port_buffers  1 ports meet logic with no buffer or pad between: scan_in[16]
    prach_top-b  slew/func/SS  3 pins over; worst u_link1/_615_/Y 0.3842 ns (at most 0.32),
                               u_link0/_625_/Y 0.332 ns

The slew misses are on the link stages' drivers into the partitions' pins
(``u_link1/_615_`` is an INVx2 driving ``occ_cfg_level[36]``), and the flow's
own final report lists the same pins. The repair stage found them clean on
the first route's parasitics, and its full new route, after 70 buffers and
22 resized cells at top A, made these nets slower. The stage does not
check again after that route.

The drivers sit far from the partition that they feed: ``u_link1/_615_``
at x = 311 um and ``u_link1/_618_`` at x = 302 um both drive pins of
``u_occ1``, and ``u_link1/_625_`` (an INVx1) drives ``cfg_repetitions[1]``
of ``u_occ1`` from x = 191 um. The configuration nets are timed loosely,
so repair leaves them long, and their slew then follows the layers that
each route gives them.

A second pass of the repair stage on its own result was tried on top B of
this build, in this clone only, with the stage's script run once more as
a stage of its own (not committed). It found the three pins, buffered or
resized 15 cells and routed every net again. The three pins passed, but
the new route left ``u_link1/_625_/Y`` at 340.0 ps, over the limit
(setup +47.6 ps and hold +11.0 ps at the flow's final report). Repeated
full routes move the miss rather than remove it, so the pass was not
kept. A mend has to give these nets headroom before routing (a limit on
the wire length that one driver takes, or link drivers placed near their
partitions) or keep the other nets' wires in a repair after routing. It
is not mended.

The top's own chains were stitched after the ports were buffered, so
``scan_in[16]``, which had no load then, drove the head flop's SI
directly. In top B a long-wire buffer of repair happened to sit there, in
top A none. Commit 5aabe57 gives every chain's scan input a port buffer
of its own at the pin; in the working build the partition's four chains
then start at ``scan_in_<n>_buffer`` and the floorplan check passes.

Figures
-------

These rest on layouts without spares and are not those of a release.

=============================  ==============  ==============  ==============  ==============
Figure (sign-off)              Partition A     Partition B     Top A           Top B
=============================  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF FAIL
Setup, SS                      +50.8 ps        +89.3 ps        +48.9 ps        +43.4 ps
Hold, FF                       +9.0 ps         +5.8 ps         +6.4 ps         +7.3 ps
Power, TT workload             52.91 mW        52.95 mW        234.69 mW       234.81 mW
Static IR drop                 0.23%           0.23%           1.83%           1.84%
Mutants, all / control         100 / 95%       100 / 100%      100 / 100%      100 / 100%
Synthesis cells                26,294          26,293          16,738          16,668
=============================  ==============  ==============  ==============  ==============

Release 1.2 (run 310) had +22.2 / +21.6 ps of setup and +7.1 / +5.5 ps of
hold in revision A. Flat timing of both levels passed in both revisions
(revision A: setup +48.9 ps and hold +11.3 ps at SS, latest partition input 448.3 ps
after the partition's clock against the top's budget of 450 ps). The scan
flush passed on 4 chains of 3,118 flops and 18 chains of 15,608 flops
(revision A), the SLVT share is 0.5% and 0.6%, and the four-state check
and the drop split passed.

Outline and pins
----------------

The outline and every signal pin of the four final DEFs (name, direction,
layer, shape, place and orientation; the supply pins and the net names left
out) were compared with the floorplans of revision A built at commit
40391ec, release 1.2's commit, by a script outside the repository: 197 pins
of each partition and 493 of each top, all equal. The first comparison,
with net names, differed only in the names of the nets on scan outputs and
``rpt_tid``.

Trial in the working build
--------------------------

Before the clone, partitions A and B and top A were built in the working
build from the same RTL, to judge the new layout early. The partitions gave
the same figures as run 311. Top A reached global routing with +41.3 ps of
setup and -9.0 ps of hold at the fast corner (before repair), and its
detailed route was stopped after 35 minutes at 14:15, because it competed
with the clone for cores and memory.

A second fresh build at commit 8469ca5 was stopped after 6 minutes, when
the port buffer fault was understood, and run 312 started at 5aabe57.

CI
--

``.ci/run`` of d3f2f2a passed 17 of 17 steps in 2,094 s from a fresh clone
with an empty ``HOME``, beside this run and the trial. Its mutation run of
the top left one control mutant alive (``destination[1]`` stuck at 1 in
``armed[destination]`` of port 1's ``tail_hit``); commit e19e795 extends
``tail_rearm`` to kill it, and the same mutant on every port, destination
bit and polarity, and on ``abort_end``'s term.
