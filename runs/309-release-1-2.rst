.. ----------------------------------------------------------------------------
.. 309-release-1-2.rst  Release 1.2 at both levels of both revisions
.. ----------------------------------------------------------------------------

309 Release 1.2 at both levels of both revisions
================================================

Run 309 took release 1.2 (spare cells) through all four levels on the
build of run 308, by ``make`` level by level rather than by ``make
signoff``: the top's spare plan was mended, revision B's releases 1.1 and
1.2 were built, the top's tie nets got a route of their own that keeps
every existing wire, and the four release 1.2 configurations passed
``signoff run --record``. A second build of release 1.2 on copies of the
same release 1.1 databases compares the final DEFs. The commits of the run
are 736c8dc to the one that records it.

The top's spare plan
--------------------

Run 308's plan left ``scan_out_gate_16`` 38.8 um from the nearest group on
top A, with 418 spares (2.17%). The stage now adds a covering group for
every cell that the grid's groups leave beyond the 22 um reach (the
farthest first, at the cell nearest to the mean of the unreached cells
near it), and the top's group holds nine cells, without AND2 and NAND2
(specification, 14.1 and 14.2). ``check_spares.tcl`` takes a covering group
only where the groups before it leave a cell beyond reach, and its faulted
twin now adds a copy of a grid group as a covering group that no cell
needs. On partition A the twin failed on all three faults::

    SPARES FAIL: group r5c2 holds 1 of INVx1_ASAP7_75t_L, the plan 2
    SPARES FAIL: spare_r5c2_sdfhx1_1/CLK is on clknet_leaf_17_clk_regs, not a tie net of group r5c2
    SPARES FAIL: covering group x0 is not needed: the groups before it reach every cell

Before the stage was changed, a trial script on top A's release 1.1
database counted the covering groups that a cover radius needs from the
grid groups' places: 28 at 16 um, 15 at 18 um, 6 at 20 um. The stage
covers to the limit itself, measured from the placed groups' means, which
took two on top A (``x0`` for ``scan_out_gate_16``, ``x1`` for ``wire3799`` at
22.5 um) and one on top B.

=====================================  ==============  ==============
Top, ``top-check-spares``              Revision A      Revision B
=====================================  ==============  ==============
Groups, grid and covering              38 + 2          39 + 1
Spares                                 360 (1.87%)     360 (1.85%)
Largest distance to a group            21.6 um         21.5 um
Largest tie fanout                     15              15
=====================================  ==============  ==============

The partitions' checks gave 306 spares (1.11% and 1.12%) within 16.6 um
(A) and 17.7 um (B) of a group, with a tie fanout of 34.

The partition's stage database did not change with the new code (the same
MD5 as run 308's), since every cell there lies within 16.6 um.

Partition B's spare stage stopped at first: no free window within 10 um of
group r1c2's place held its second SDFHx1 (FLW-0985). The search now widens
by 10 um at a time, up to 40 um, and that register went within 20 um
(commit edeb68b).

Wires kept at the top
---------------------

Top A's first build of release 1.2 took release 1.1's route stage: the held
route of the 80 tie nets left no router marker, but the rule check with
every net plain found 5 new markers, four corner spacings on M3 between tie
nets and held wires and one M2 short between ``u_rptmerge/_0441_`` and the
spare register ``spare_r5c5_sdfhx1_0``. One whole-database route cleared
them and moved 15 existing nets, the clock nets ``clk_south_net``,
``clk_east_net`` and ``clknet_0_pclk`` among them. That build passed
``signoff run --record`` (setup +21.8 ps, hold +5.7 ps, 235.04 mW).

Two changes then kept every existing wire at the top (commit 17d4595):

- A spare register whose own M2 meets released M2 within 10 um looks up to
  20 um for a window where it does not (``SPARE_M2_SEARCH``). On top A no
  spare register then met released M2 (one before).
- ``scripts/spare_route.sh`` routes the tie nets with every other net held,
  checks the result with every net plain, and where every new marker lies
  between a tie net and a held wire, routes those tie nets again, every
  other net still held, with a routing obstruction over each marker so far,
  for up to three rounds, and takes the obstructions out again. Where a
  marker names a cell or the rounds leave markers, it hands over to release
  1.1's route stage.

On top A the held route left three corner spacings on M3, and one round
cleared them (the route stage took 14 min by hand and in ``make``). On top
B the held route left no new marker at all. The wire comparison then passed
at both tops.

The partition keeps release 1.1's route stage. Wider searches on partition
A, by hand, left spare registers on released M2: 14 of 36 at 10 um, 9 at
20 um and 5 at 30 um, and such a marker names a cell, which only a route of
the whole database clears.

Revision B, releases 1.1 and 1.2
--------------------------------

Revision B's release 1.1 was rebuilt at the commits of this run with the
same figures as run 306 where compared: 129 rerouted nets of the partition
and 115 of the top (``check-eco-wires``). Their sign-off runs were not made.
During the run, a change of ``scripts/scan_flush.py``, an input of the
release 1.1 patch stage, made ``make`` run that stage again at all four
release 1.1 levels; each gave a database equal to the one before, so no
route ran again. Once, a check's make of partition B's release 1.1 ran
that stage beside another make's run of it, and failed reading the
stage's parasitics file (STA-1670), which the other run was writing; the
other run's database equalled the one before, and the check, run again
alone, gave the 129 nets above.

Sign-off of release 1.2
-----------------------

``signoff run --record`` on the four configurations, against release 1.1
as recorded by run 306:

=====================  ============  ============  ============  ============
Figure                 Partition A   Top A         Partition B   Top B
=====================  ============  ============  ============  ============
Verdict                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Setup, SS, 1.1 / 1.2   +25.3 /       +21.5 /       +45.6 /       +17.3 /
                       +22.2 ps      +21.6 ps      +45.0 ps      +17.5 ps
Hold, FF, 1.1 / 1.2    +7.3 / +7.1   +5.8 / +5.5   +6.7 / +6.7   +7.9 /
                       ps            ps            ps            +8.0 ps
Power, TT, 1.1 / 1.2   52.974 /      235.038 /     52.967 /      234.949 /
                       52.976 mW     235.045 mW    52.968 mW     234.955 mW
Cell area, um2         3,679.7 /     2,654.2 /     3,686.5 /     2,666.0 /
                       3,713.8       2,703.7       3,720.6       2,715.6
Spares                 306           360           306           360
Existing nets          54 of 27,953  0 of 19,852   78 of 27,875  0 of 19,972
rerouted
=====================  ============  ============  ============  ============

Partition A's release 1.1, rebuilt at the new patch order, gave +22.6 ps
(run 308), so most of its 3.1 ps of setup went with the rebuild, and 0.4 ps
with the spares' route, which moved 54 nets. With every existing wire kept,
top A still lost 0.3 ps of hold, through the tie wires beside existing
ones. Setup, hold and power moved by under 1 ps and 0.01 mW at every level
but partition A's setup; leakage is within the power figure. Every figure
still meets its limit.

The project's checks on release 1.2 (``make`` of each, as ``make signoff``
runs them, on top A's second build):

=================================  ==========================  ==========================
Check (``make``)                   Release 1.2, revision A     Release 1.2, revision B
=================================  ==========================  ==========================
``occ-check-floorplan``            pass                        fail: utilization 51.2%
                                                               (listed in pending)
``top-check-floorplan``            pass                        pass
``top-check-chip-tracks``          pass                        pass
``check-scan-flush``               pass                        pass
``check-xstate``                   pass                        pass
``check-flat-timing``              pass, +21.6 / +5.5 ps       pass, +17.5 / +8.0 ps
``check-slvt``                     pass                        pass
``check-ir-split``                 pass                        pass
``occ-check-eco-wires``            fail: 54 rerouted (listed)  fail: 78 rerouted (listed)
``top-check-eco-wires``            pass, 0 rerouted            pass, 0 rerouted
``occ-check-eco-wires-fault``      pass (fails as it must)     pass (fails as it must)
``occ-check-spares``               pass                        pass
``top-check-spares``               pass                        pass
``occ-check-spares-fault``         pass (fails as it must)     pass (fails as it must)
=================================  ==========================  ==========================

The floorplan check and the scan flush failed at first on every spare
register (``scan flop spare_r0c0_sdfhx1_0 is on no chain``), and flat
timing on the covering groups' register clocks, which its list of spare
pins did not name. They now take a register named ``spare_*`` off the
chains only where every input is on a spare tie net. On faulted inputs,
by hand, the floorplan check failed on partition A's faulted spare
database (``spare register spare_r5c2_sdfhx1_1 has CLK on
clknet_leaf_17_clk_regs``), and the scan flush on a netlist whose spare
register had its SE on ``scan_en`` (``spare register spare_r0c0_sdfhx1_0 has
SE on scan_en, not on a spare tie net``). The route stage's helper
``eco_repair_list.py`` stopped on partition A's markers (exit 3, a marker
naming ``spare_r1c2_sdfhx1_1``), and ``eco_obstructions.tcl`` stopped on an
obstruction it could not find (FLW-0993).

Run beside the top's sign-off run, ``check-ir-split`` found no report of
that run, which the sign-off run empties at its start; ``make signoff`` now
runs it after the top's run (commit 154902f).

Release bars on this build
--------------------------

``signoff run --release`` on the four release 1.2 configurations of this
build (``--out build/signoff_release/NAME``, partitions at ``-j 4``, then the
tops at ``-j 6``) gave ``SIGNOFF PASS`` on all four: 30 checks passed for each
partition and 31 for each top. The tops list survivor 17 (a bank clock
gate's test enable inverted), as in release 1.1's runs. This build is not a
build from a fresh clone, so these runs do not release 1.2.

Hand-off
--------

``make handoff VARIANT=a12`` wrote revision A's set with both spare maps
(``prach_occ_spares.txt``, ``prach_top_spares.txt``) from the first build of
top A, and again from the second (274 s); ``make handoff VARIANT=b12`` wrote
revision B's (308 s). They are sets of this build, not of a release.

Two builds
----------

The second build ran from a worktree of commit 154902f, whose stage inputs
are those of the first build's release 1.2 stages, in a build folder
of its own that held copies of this build's release 1.0 and 1.1 databases
of both revisions (``cp -a``), with ``make occ-gds occ-views`` and ``make
top-gds top-views`` of ``a12`` and ``b12``: the same pinned thread counts
(4, and 6 for routes), a different folder and other jobs beside it. The
final DEFs of all four levels are byte-identical to this build's:

==============  ================================  ==============
Level           MD5 of ``6_final.def``            Second build
==============  ================================  ==============
Partition A     02793dbc56304add3ab7fe48322fc537  equal
Top A           1125bab4cb0758008ad127d74502cd12  equal
Partition B     f5909177cc614444f4b7dfac03e10111  equal
Top B           cbe7f5e830082d573774311550e21a10  equal
==============  ================================  ==============

Partition A's DEF is also run 308's, built at commit c4f41a7. The final
netlists are equal too; the GDS files differ only in their BGNLIB and
BGNSTR records (write times) and the SPEF files only in the ``*DATE``
line. Both builds started from the same release 1.1 databases, so this
compares release 1.2's own stages; a build from an empty folder, which
``make signoff`` makes, has not been compared.

Memory
------

The kernel ended two stages for memory: the rule check of partition B's
release 1.2 route (23.3 GB, with top B's release 1.1 route and top A's
sign-off run beside it), and in the second build the rule check of
partition A's route (17.2 GB, with partition B's route and two sign-off
runs beside it). Each was run again. ``heavy.sh`` now also waits, holding
its slot, until 24 GB are available (commit 2db6eca).

``make`` stamps
---------------

A top's make checks its partition's stamps while the partition's release
ECOs build beside it in ``make signoff``. With the shared settings and hash
files of the former stamp rule, 8 makes of one stamp at once, in a test
folder, reported changed inputs in 38 of 40 tries where nothing had
changed; with files of each make's own renamed into place, in none. The
stamp's content is the same, and a full check of both levels' stamps
rebuilt nothing (commit 037e953). ``make signoff`` now also runs each
revision to its end and the sign-off runs beside the makes; it was tried
with stand-in ``make`` and ``signoff`` commands only (order, a failed step,
release 1.0).

Not run
-------

``make signoff`` from a fresh clone, with ``signoff run --release`` and
``make handoff`` after it, which release 1.2 needs, and the sign-off runs of
revision B's release 1.1 and of top A's release 1.1 at this build did not
run.

CI
--

``.ci/run`` of commit 7e3f51f, from a fresh clone with an empty ``HOME``,
passed 32 of 32 steps in 1,043 s. After this record, commit de16687 made
the route helpers share one filter of new markers (``new_markers()`` in
``eco_drc_new.py``), with byte-identical output on this run's reports; a
build at that commit runs the release route stages again, which this run
did not do. ``.ci/run`` of de16687, from a fresh clone with an empty
``HOME`` and no ``build`` link, passed 32 of 32 steps in 1,137 s.
