.. ----------------------------------------------------------------------------
.. 310-release-1-2-signoff.rst  Release 1.2 from a fresh clone
.. ----------------------------------------------------------------------------

310 Release 1.2 from a fresh clone
==================================

Run 310 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit
511a31d, with an empty ``build/``, no build link and an empty ``HOME``, on
15 cores. It built release 1.0 of both revisions of both levels from
synthesis to GDS, release 1.1's ECO of both revisions on those databases,
and release 1.2's spare ECO on release 1.1's. It then ran ``signoff run``
on the four release 1.2 configurations and the project's own checks on
release 1.2. It ended after 18,168 s (5 h 03 min) with 43 of 46 steps
passed. The failed steps are the rows in ``signoff/pending``: revision B's
starting utilization and the wires-kept target of both partitions.

After it, ``signoff run --release`` ran on the four release 1.2
configurations, from the project's root with ``build`` linked to this
clone's build folder, so that the lock check compared the locked limits.
``make handoff`` wrote both revisions' 1.2 sets from the same folder. From
23:20 to 23:52, a CI run of commit 615bedc ran beside the build at ``nice``
19 (section CI below).

Steps and wall time
-------------------

::

    signoff: PASS a_occ_layout (2482 s)
    signoff: PASS a_top_synth (34 s)
    signoff: PASS a_top_layout (9883 s)
    signoff: PASS a11_occ_eco (3026 s)
    signoff: PASS a12_occ_eco (3221 s)
    signoff: PASS a12_occ_signoff (516 s)
    signoff: PASS a11_top_eco (3826 s)
    signoff: PASS a12_top_eco (867 s)
    signoff: PASS a12_occ_floorplan (16 s)
    signoff: PASS a12_top_floorplan (38 s)
    signoff: PASS a12_chip_tracks (73 s)
    signoff: PASS a12_scan_flush (175 s)
    signoff: PASS a12_xstate (1 s)
    signoff: PASS a12_flat_timing (98 s)
    signoff: PASS a12_slvt (1 s)
    signoff: FAIL a12_occ_eco_wires (25 s)    eco_wires: FAIL, 54 untouched nets changed, 0 unrouted, 0 open
    signoff: PASS a12_top_eco_wires (39 s)
    signoff: PASS a12_eco_wires_fault (19 s)
    signoff: PASS a12_occ_spares (28 s)
    signoff: PASS a12_top_spares (78 s)
    signoff: PASS a12_spares_fault (39 s)
    signoff: PASS a12_top_signoff (1069 s)
    signoff: PASS a12_ir_split (6 s)
    signoff: PASS b_occ_layout (2576 s)
    signoff: PASS b_top_synth (32 s)
    signoff: PASS b_top_layout (6484 s)
    signoff: PASS b11_occ_eco (2192 s)
    signoff: PASS b12_occ_eco (2461 s)
    signoff: PASS b12_occ_signoff (613 s)
    signoff: PASS b11_top_eco (2643 s)
    signoff: PASS b12_top_eco (833 s)
    signoff: FAIL b12_occ_floorplan (20 s)    FLOORPLAN FAIL: starting utilization 51.2%, target 54%
    signoff: PASS b12_top_floorplan (41 s)
    signoff: PASS b12_chip_tracks (85 s)
    signoff: PASS b12_scan_flush (201 s)
    signoff: PASS b12_xstate (1 s)
    signoff: PASS b12_flat_timing (100 s)
    signoff: PASS b12_slvt (1 s)
    signoff: FAIL b12_occ_eco_wires (20 s)    eco_wires: FAIL, 78 untouched nets changed, 0 unrouted, 0 open
    signoff: PASS b12_top_eco_wires (37 s)
    signoff: PASS b12_eco_wires_fault (22 s)
    signoff: PASS b12_occ_spares (23 s)
    signoff: PASS b12_top_spares (40 s)
    signoff: PASS b12_spares_fault (31 s)
    signoff: PASS b12_top_signoff (1112 s)
    signoff: PASS b12_ir_split (3 s)
    signoff: failed steps: a12_occ_eco_wires b12_occ_floorplan b12_occ_eco_wires
    signoff: 43 passed, 3 failed

Wall time and the 5-hour target
-------------------------------

The build started at 23:15 and ended at 04:18, 18,168 s in all (``time``:
5:02:47, largest resident set 23.5 GB). The target is 5 hours from a clean
checkout, so it is missed by 168 s. Other runs went beside it at lower
priority:

- a CI run at ``nice`` 19, from 23:20 to 23:52;
- from 03:08, once revision B's chain had ended, the release runs of both
  partitions and of top B and the hand-off of revision B, at ``nice`` 10;
- from 04:09, top A's release run and a sign-off run of partition B's
  release 1.1, at ``nice`` 5, during top A's own sign-off run.

Revision A's chain was the longer: partition A's layout (41 min), top A's
layout (2 h 45 min), top A's release 1.1 ECO (64 min), its release 1.2 ECO
(14 min), and top A's sign-off run (18 min) beside the checks. Top A's
layout took 9,883 s against top B's 6,484 s. Its global route ended at
00:13, but its detailed route started only at 01:38. For those 85 minutes
it waited for one of the two memory slots of ``scripts/heavy.sh``. Four
later stages took the slots first, since a waiting stage polls, and the
first to find a free slot takes it:

- partition B's release 1.2 route (waiting from 00:37);
- partition A's release 1.2 route (from 00:49);
- top B's detailed route (from 00:16);
- top B's ECO stage (from 01:07).

The partitions' release chains, sign-off runs included, ended at 01:27 (B)
and 01:50 (A), both before their tops' layouts, so they did not set the
time.

``heavy.sh`` now hands out its slots in the order in which stages came
(commit 4a5adb8). Each waiting stage leaves a ticket with its process's
start time (commit 19be100), so that a ticket of a killed stage, whose
process id the system gives out again, cannot stall the queue.
``tests/test_heavy.py`` checks the order, the dead and the reused tickets,
and the exit status. A copy that takes the slots at random failed four of
its five tests, and the version of 4a5adb8, which took any live process id
for a waiter, stalled on the reused ticket until the test's time-out. With the arrivals of this run, top A's
route would have taken the slot that top B's route took at 00:31, and top
B's route the one that partition B's release 1.2 route took at 00:44. The
partitions' release 1.2 routes would then have waited longer.
A ``make signoff`` with the new order has not been timed.

Sign-off of release 1.2
-----------------------

``signoff run --record`` on the four configurations, in ``make signoff``:

=====================  ============  ============  ============  ============
Figure                 Partition A   Top A         Partition B   Top B
=====================  ============  ============  ============  ============
Verdict                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Setup, SS              +22.2 ps      +21.6 ps      +45.0 ps      +17.5 ps
Hold, FF               +7.1 ps       +5.5 ps       +6.7 ps       +8.0 ps
Power, TT, workload    52.976 mW     235.045 mW    52.968 mW     234.955 mW
Cell area              3,713.8 um2   2,703.7 um2   3,720.6 um2   2,715.6 um2
Spares                 306 (1.11%)   360 (1.87%)   306 (1.12%)   360 (1.85%)
Largest distance to    16.6 um       21.6 um       17.7 um       21.5 um
a spare group
Existing nets          54 of 27,953  0 of 19,852   78 of 27,875  0 of 19,972
rerouted
=====================  ============  ============  ============  ============

These are run 309's figures. The project checks on release 1.2 gave:

- flat timing of both levels: +21.6 / +5.5 ps (A) and +17.5 / +8.0 ps (B);
- boundary budgets at SS: 364.3 / 320.5 ps (A) and 391.8 / 421.5 ps (B);
- scan flush: 4 chains of 3,118 flops and 18 of 15,604 (A), 4 of 3,153
  and 18 of 15,744 (B);
- SLVT: 0.5% / 0.4% (A) and 0.4% / 0.5% (B);
- drop of both levels: 2.07% (VDD) and 1.37% (VSS) for each revision.

The failed steps are the three listed misses: revision B's utilization,
and the wire comparison of both partitions. The top's spare groups are 38
grid groups and 2 covering groups (A), and 39 and 1 (B).

Two builds of release 1.2
-------------------------

Run 309 built release 1.2 on a build folder that had grown by hand over
runs 308 and 309, and run 310 built it from an empty folder. Both used the
same pinned thread counts (4, and 6 for the tree, routes and the final
stage). The final DEFs of all four levels are byte-identical:

==============  ================================  =========================
Level           MD5 of ``6_final.def``, run 309   Run 310, from empty
==============  ================================  =========================
Partition A     02793dbc56304add3ab7fe48322fc537  equal
Top A           1125bab4cb0758008ad127d74502cd12  equal
Partition B     f5909177cc614444f4b7dfac03e10111  equal
Top B           cbe7f5e830082d573774311550e21a10  equal
==============  ================================  =========================

The ``record`` rows that ``SIGNOFF_RECORD=1`` wrote for the four
configurations equal run 309's in ``runs/signoff.csv``, value for value.

Release 1.1 and 1.0 rebuilt
---------------------------

The same build rebuilt releases 1.0 and 1.1 at commit 511a31d. Their
final DEFs are compared below with run 306's build (commit 6c6c38f), which
signed off release 1.1:

==============  ==============================  ==============================
Level           Release 1.0                     Release 1.1
==============  ==============================  ==============================
Partition A     equal                           differs
Top A           equal                           equal
Partition B     equal                           equal
Top B           equal                           differs
==============  ==============================  ==============================

Partition A's release 1.1 differs since the patch stage's dead-gate sweep
visits its candidates by name, not by handle (commit 3b468b4, run 307).
Its DEF equals run 308's rebuild, which passed sign-off at +22.6 / +7.3
ps with the same 104 rerouted nets as run 306. Top B's release 1.1
differs from run 306's too, and equals run 309's build. Between commits
6c6c38f and 511a31d the release 1.1 stages' inputs changed in several
places: the sweep's order (``eco_patch.tcl``), ``scan_flush.py``, which the
patch stage reads, the route helpers' marker filter (``eco_drc_new.py``,
commit de16687), and the Makefile and level settings. Which of these
changed top B was not traced.

Revision B's release 1.1 was signed off again on this build, without
``--record``, so that the ``record`` check compared each figure with run
306's row:

=====================  =============================  =============================
Figure                 Partition B 1.1, 306 / 310     Top B 1.1, 306 / 310
=====================  =============================  =============================
Verdict, run 310       SIGNOFF PASS (30 checks)       SIGNOFF PASS (31 checks)
``record`` items       15 of 15                       16 of 16
Setup, SS              +45.6 / +45.6 ps               +17.3 / +18.3 ps
Hold, FF               +6.7 / +6.7 ps                 +7.9 / +7.9 ps
Power, TT              52.967 / 52.967 mW             234.949 / 234.949 mW
Wire length            141,120 / 141,120 um           272,121.7 / 272,122.9 um
Cells added, removed,  53, 42, 0                      135, 72, 2
resized
=====================  =============================  =============================

Partition B's figures are equal, as its DEF is. Top B's rebuild differs
from run 306's by 1.0 ps of setup and 1.2 um of wire, with the same cells.
Release 1.2 of top B was built on this rebuild, so against its own base it
lost 0.8 ps of setup (+18.3 to +17.5 ps), where against run 306 it gained
0.2 ps. Partition A's and top A's release 1.1 were not signed off again on
this build; partition A's DEF is run 308's, and top A's is run 306's.

Against release 1.1
-------------------

Against release 1.1 as run 306 signed it off (``report.json`` of the
release runs of both runs):

=================================  ==============  ==============  ==============  ==============
Figure, release 1.1 / 1.2          Partition A     Top A           Partition B     Top B
=================================  ==============  ==============  ==============  ==============
Setup, SS (ps)                     +25.3 / +22.2   +21.5 / +21.6   +45.6 / +45.0   +17.3 / +17.5
Hold, FF (ps)                      +7.3 / +7.1     +5.8 / +5.5     +6.7 / +6.7     +7.9 / +8.0
Power, TT (mW), change             +0.0014         +0.0071         +0.0013         +0.0065
Leakage (mW), change               +0.0004         +0.0005         +0.0004         +0.0005
Switching (mW), change             +0.0010         +0.0010         +0.0009         +0.0007
Clock power (mW), change           +0.0004         +0.0006         +0.0003         +0.0006
Clock slew, TT (ps), change        +0.0            +1.0            +0.0            +0.0
Clock skew, SS (ps), change        +0.0            +0.2            +0.2            -0.4
Wire length (um), change           +796            +518            +864            +539
Static IR drop                     unchanged       unchanged       unchanged       unchanged
=================================  ==============  ==============  ==============  ==============

A top's power counts each of its four partitions with the partition's own
run, so about 0.0055 mW of a top's change is its partitions'. Setup at
partition A lost 3.1 ps. 2.7 ps of that came with release 1.1's rebuild
at the new patch order (+22.6 ps, run 308), and 0.4 ps with the spares'
route. Partition B lost 0.6 ps of setup, partition A 0.2 ps of hold and top
A 0.4 ps of hold. So release 1.2 is worse than release 1.1 beyond
leakage: by 3.1 ps of setup against run 306 and up to 0.8 ps against
release 1.1 rebuilt at the same commit (top B, section above), by up to
0.4 ps of hold, by up to 0.002 mW of a level's own switching and clock
power, and by 1 ps of top A's clock slew. Every figure still meets its limit. This is listed as a
miss (README, open items).

Release runs and hand-off
-------------------------

``signoff run --release`` on the four configurations
(``--out build/signoff_release/NAME``, at ``nice`` 5 to 10): both
partitions at ``-j 3`` from 03:08, top B at ``-j 4`` from 03:26, and top A
at ``-j 6`` from 04:09, once its layout was done.

=====================  ============  ============  ============  ============
Release run            Partition A   Top A         Partition B   Top B
=====================  ============  ============  ============  ============
Verdict                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Checks passed          30            31            30            31
``record`` items       15 of 15      16 of 16      15 of 15      16 of 16
Wall time              15 min 32 s   17 min 57 s   15 min 19 s   26 min 47 s
Largest resident set   5.7 GB        9.1 GB        5.6 GB        9.2 GB
=====================  ============  ============  ============  ============

The lock check compared the locked limits and passed. The tops list
survivor 17 (a bank clock gate's test enable inverted), as in release
1.1's runs; the mutant shares are those of the README's table. Top B's
first release run started at 03:08 beside top A's release 1.1 route. At
03:15 it was ended by hand, with 5 GB of memory left (its routing check
took 8 GB beside the route's 18 GB), and started again at 03:26. The
figures above are of the second run.

``make handoff VARIANT=b12`` (370 s, from 03:09) and ``VARIANT=a12`` (298 s,
from 04:19) wrote 35 files each (``HANDOFF PASS: 34 files and README.rst``),
with both spare maps. Neither ran a stage of the layout again. Each wrote
the top's fast and typical views, which ``make signoff`` does not build.

CI
--

A CI run of commit 615bedc (``.ci/run`` in a fresh clone with an empty
``HOME``) ran beside this build's first half hour at ``nice`` 19. It
passed every step in 1,913 s, slowed by the layouts beside it: the tops'
function steps took about 1,000 s each, against about 300 s on an idle
machine. That commit splits CI's release 1.1 chain into one chain per
revision, since the one chain of both had been the longest (1,040 s of
1,043 s in run 309's CI).

Its tally read "33 passed" for 29 steps. Each background chain inherited
the pass of the ``copies`` step before it and counted it again, so the
"32 of 32 steps" of the CI runs recorded since release 1.0 were 29 steps,
every one of which passed. Commit d6cec89 starts each chain's tally at
zero. A stand-in run of ``steps.sh`` with one step before two chains of a
pass and a failure each then gave 3 passed, 2 failed.

``.ci/run`` of commit 38791b7, which adds this record, from a fresh clone
with an empty ``HOME`` and no ``build`` link on an idle machine, passed 29
of 29 steps in 685 s (11 min 25 s), against 1,043 s to 1,137 s for the
three chains of run 309. The model's tests now include
``tests/test_heavy.py`` (93 tests in 43 s). The commit after it changes
only the README and this record. Commit 21d03c6 gives the heavy.sh tests
shared helpers; ``.ci/run`` of it, from a fresh clone with an empty
``HOME`` and no ``build`` link, passed 29 of 29 steps in 712 s.
