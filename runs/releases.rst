.. ----------------------------------------------------------------------------
.. releases.rst  Releases and the runs that signed them off
.. ----------------------------------------------------------------------------

Releases
========

A release is named by its commit, and the repository carries no release
tags. Each release rests on one ``make signoff`` in a fresh clone with an
empty ``build/``, followed by ``signoff run --release`` on its four
configurations, both levels of both revisions. The releases and the runs
that signed them off are listed below.

=======  =======  ============  ===  =====================  ============
Release  Commit   Commit built  Run  Wall time              Steps passed
=======  =======  ============  ===  =====================  ============
1.0      841a2a6  e3c1a97       114  9,593 s (2 h 40 min)   23 of 24
1.1      6c6c38f  6c6c38f       306  16,070 s (4 h 28 min)  48 of 54
1.2      511a31d  511a31d       310  18,168 s (5 h 03 min)  43 of 46
1.3      0b992cb  8aa9f2d       313  7,565 s (2 h 06 min)   31 of 32
=======  =======  ============  ===  =====================  ============

Releases 1.0 to 1.2 are rebuilt by ``make signoff`` at their own commits.
From release 1.3 on, ``make`` builds only the current RTL, with release
1.1's logic in it and the spare cells placed by the flow, and the ECO
variants ``a11`` to ``b12`` are no longer targets. Release 1.3 passed
in its third build, run 313; the first two, runs 311 and 312, are
recorded in ``311-release-1-3-first-build.rst`` and
``312-release-1-3-spares.rst``.

Release 1.0
-----------

``signoff run --release`` gives ``SIGNOFF PASS`` on all four
configurations, both levels of both revisions (run 114). The release rests
on run 114, ``make signoff`` in a fresh clone of commit e3c1a97, with an
empty ``build/`` and no build link, which built both revisions of both
levels from synthesis to GDS, the ECO stage included, in 2 h 40 min
(9,593 s), and passed 23 of its 24 steps (``114-release.rst``). The
release runs read that build. The release commit is 841a2a6, which differs
from e3c1a97 only in documents and records. Release 1.0's RTL, its
revision B patches, its stage scripts and settings are unchanged since,
and every stage stamp of both levels and revisions reads the same inputs
(checked on run 114's build). Run 303 (``make signoff`` of commit 00c060d
in a fresh clone) built release 1.0 again, and each of its four sign-off
runs recorded the same 14 figures as run 114. Their tops' routing check was
ended for memory there (four top runs at once). Run alone on the same
layout (``--only routing``), it passed on both tops.

The verdicts of run 114 are listed below.

========================  =========================  ======================
Level                     ``make signoff``, run 114  ``--release``, run 114
========================  =========================  ======================
``prach_occ`` revision A  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision A  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_occ`` revision B  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision B  ``SIGNOFF PASS``           ``SIGNOFF PASS``
========================  =========================  ======================

Revision A is closed against every target in release 1.0. Revision B's
partition starts at 51.2% utilization against the specification's about
54%, which is the one failed step of run 114 and a row in
``signoff/pending``. Revision B adds 43 cells to the partition, not the
estimated 2,000, and no logic is added to reach a size. Revision B is
therefore not signed off as a whole.

``make handoff VARIANT=a`` and ``VARIANT=b`` ran on run 114's build, and
each wrote the full hand-off set (GDS, LEF, Liberty and SPEF per corner,
netlists, pin tables and DEF pins, SDC per mode, and a README).

Release 1.0's figures are listed below. Each is from run 114's release runs
and ``make signoff`` checks unless another run is named, and run 113 gave
the same figures. Figures of paths and power that touch the SRAMs rest on
typical-only macro views and are estimates.

======================================================================================  =====================================================  ===============================================  =================================================
Target                                                                                  Limit                                                  Revision A                                       Revision B
======================================================================================  =====================================================  ===============================================  =================================================
Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition                    setup >= 0                                             +23.3 ps                                         +45.9 ps
Same, top with partition views                                                          setup >= 0                                             +20.8 ps (run 111: -28.0 ps)                     +17.8 ps
Hold, all corners and modes, partition / top                                            >= 0                                                   +6.7 / +5.0 ps                                   +7.0 / +7.7 ps
Flat timing across both levels, setup / hold                                            >= 0                                                   +20.8 ps (SS) / +5.0 ps (FF)                     +17.8 ps (SS) / +7.7 ps (FF)
Boundary budgets, flat, every corner                                                    inputs <= 450 ps, outputs <= 520 ps                    375.0 / 322.1 ps at SS                           390.8 / 444.6 ps at SS
Partition inputs within two cells of a register                                         all                                                    129 of 129                                       129 of 129
Occasion, partition alone / four partitions                                             <= 35,000 cycles                                       33,477 / 33,583                                  33,629 / 33,648
SLVT share, each level                                                                  <= 35%                                                 0.5% / 0.5%                                      0.5% / 0.5%
Partition starting utilization                                                          50% (A), about 54% (B)                                 51.0%                                            51.2% (miss, in ``signoff/pending``)
Cells, partition / top own logic (synthesis)                                            about 25,000 / 12,000 (A), +2,000 / a few hundred (B)  26,391 / 16,488                                  26,434 / 16,458
Static IR drop, partition share                                                         <= 0.5%                                                0.23% / 0.22%                                    0.23% / 0.22% (run 201: 0.83% VSS)
Static IR drop, top share, 16 um bumps at 50 um                                         <= 2.5%                                                1.84% / 1.15%                                    1.84% / 1.15%
Static IR drop, both levels (``check-ir-split``)                                        <= 3% per rail                                         2.07% / 1.37%                                    2.07% / 1.37%
Power at TT, workload, partition / top                                                  \-                                                     53.0 / 235.0 mW                                  53.0 / 234.9 mW
Slew, capacitance, fanout                                                               within limits                                          pass at both levels                              pass at both levels
DRC (deck, sampled windows), router, LVS                                                clean                                                  pass at both levels                              pass at both levels
Register skew, insertion at SS, top                                                     \-                                                     47 ps, 444 ps                                    59 ps, 416 ps
Chip M7 tracks free, database and abstract                                              all 1,708                                              pass                                             pass
Top M7 wire length                                                                      \-                                                     1,622 um (384 in run 106)                        1,462 um
Scan chains flush                                                                       every chain                                            4 + 18 chains pass                               4 + 18 chains pass
Control outputs known after reset (four-state)                                          all                                                    pass                                             pass
Line / branch coverage, partition / top                                                 >= 90%                                                 100 / 99.5%, 98.2 / 96.2%                        100 / 99.5%, 98.2 / 96.2%
Mutants, all / control, partition / top (in brackets: release runs, own benches alone)  >= 85% / 70%                                           100 / 95%, 100 / 100% (96.7 / 95%, 96.7 / 100%)  100 / 100%, 100 / 100% (96.7 / 100%, 96.7 / 100%)
Frozen outline, pins, pin order against revision A                                      unchanged                                              \-                                               pass at both levels
======================================================================================  =====================================================  ===============================================  =================================================

Release 1.1
-----------

``signoff run --release`` gives ``SIGNOFF PASS`` on all four release 1.1
configurations, both levels of both revisions (run 306). The release rests
on run 306, ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit
6c6c38f, with an empty ``build/`` and ``HOME``, which rebuilt release 1.0
of both revisions from synthesis to GDS, ran both ECOs of both revisions
on those databases, and signed off and checked all eight configurations in
4 h 28 min (16,070 s), with 48 of 54 steps passed (``306-release-1-1.rst``).
The six failed steps are the rows in ``signoff/pending``, which are
revision B's utilization in both releases and the ECO's wires-kept target
at each of the four levels. With these two targets open, release 1.1 is
not signed off as a whole, though every sign-off run passes. Commits after
6c6c38f change only documents and records.

Release 1.1 is release 1.0 with a functional change made as an ECO. The
specification (section 13), an independent review of it (design review,
section 3, findings E1 to E10) and the model came first. The RTL and bench
changes are the patches in ``eco/release_1_1``, applied to a copy of each
revision (variants ``a11`` and ``b11``). The ECO stages (``7_1_eco_patch``,
``7_2_eco_route``) synthesize the changed RTL, copy the changed cones into
release 1.0's routed database with every existing cell locked, and route
the changed nets with the other nets held. The tops take the ECO'd
partition's views and GDS.

The ECO and the verdicts of run 306 are listed below.

========================  ================================================================================================  =========================  ======================
Level                     ECO, run 306                                                                                      ``make signoff``, run 306  ``--release``, run 306
========================  ================================================================================================  =========================  ======================
``prach_occ`` revision A  57 cells added (4 registers), 42 removed, none moved or resized; abstract equal to release 1.0's  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_occ`` revision B  53 cells added (4 registers), 42 removed, none moved or resized; abstract equal to release 1.0's  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision A  136 cells added (8 registers), 70 removed, 3 resized, none moved                                  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision B  135 cells added (8 registers), 72 removed, 2 resized, none moved                                  ``SIGNOFF PASS``           ``SIGNOFF PASS``
========================  ================================================================================================  =========================  ======================

Every project check of release 1.1 passed in run 306 on both revisions
(floorplan, chip tracks, scan flush, four-state reset, flat timing with
every boundary within budget at every corner, SLVT share, drop split),
but revision B's listed utilization and the ECO's own target that nets
outside the change keep their wires. The whole-database routes that clear
the held route's markers moved 104 of partition A's 27,829 compared nets,
129 of partition B's 27,752, 138 of top A's 19,543 and 115 of top B's
19,659. Release 1.0 was rebuilt in the same run. Its four sign-off runs
recorded run 114's figures, and its final DEFs equal those of run 303's
build byte for byte.

``make handoff VARIANT=a11`` and ``VARIANT=b11`` ran on run 306's build,
and each wrote the full hand-off set. For the integrator only registers
changed. Pins, outline and pin order are those of release 1.0, and the
views are rebuilt (``doc/integration.rst``, section 11).

CI (``.ci/run``) of commit 6c6c38f passed from a fresh clone with an empty
``HOME``, 32 of 32 steps in 13 min 43 s (823 s), beside run 306's layouts.
CI's tally then counted its first step once in each of its three chains
as well, so these were 29 steps, all passed (run 310).

Route to release 1.1
--------------------

The route to release 1.1 took runs 301 to 305, each with a record in
``runs/``. Runs 303 and 304 failed at the tops on the change's own nets,
since the ECO plan's search for a new register's neighbours followed the
clock pin and put every new register at the centre of all registers, in
the channel west of ``u_occ3``. Kept off clock pins and nets of more than
64 loads (commit aa2a4ec), the search puts them among the register file's
cells. Top B then kept one slew pin over (0.32012 ns against 0.32 ns) on
a kept net that the partition's new view loads 0.2 fF more. Commit d745e78
opens the kept nets into a partition to the patch's electrical repair
(run 305).

Release 1.0 against release 1.1
-------------------------------

Release 1.1's figures, from run 306's sign-off runs (``--record``, then
``--release`` with the same figures) and project checks, are listed below
against release 1.0's. The release runs count no extra bench, and their
coverage and mutant figures equal those of the ``make signoff`` runs.

=============================================================  ===================================  =======================================================  ===============================================  ===============================================
Target                                                         Limit                                Release 1.0, A / B                                       Release 1.1, A                                   Release 1.1, B
=============================================================  ===================================  =======================================================  ===============================================  ===============================================
Partition: setup, SS / hold, FF                                >= 0                                 +23.3 / +6.7 ps, +45.9 / +7.0 ps                         +25.3 / +7.3 ps                                  +45.6 / +6.7 ps
Top: setup, SS / hold, FF                                      >= 0                                 +20.8 / +5.0 ps, +17.8 / +7.7 ps                         +21.5 / +5.8 ps                                  +17.3 / +7.9 ps
Flat timing across both levels, setup / hold                   >= 0                                 +20.8 / +5.0 ps, +17.8 / +7.7 ps                         +21.5 / +5.8 ps                                  +17.3 / +7.9 ps
Boundary budgets, flat, every corner                           inputs <= 450 ps, outputs <= 520 ps  375.0 / 322.1 ps, 390.8 / 444.6 ps at SS                 363.5 / 319.5 ps at SS                           390.8 / 421.1 ps at SS
Slew, capacitance, fanout, both levels                         within limits                        pass                                                     pass                                             pass
Power at TT, workload, partition / top                         \-                                   53.0 / 235.0 mW, 53.0 / 234.9 mW                         52.97 / 235.04 mW                                52.97 / 234.95 mW
Partition: cells added / removed / resized / moved             recorded; none moved                 \-                                                       57 / 42 / 0 / 0                                  53 / 42 / 0 / 0
Top: cells added / removed / resized / moved                   recorded; none moved                 \-                                                       136 / 70 / 3 / 0                                 135 / 72 / 2 / 0
Nets outside the change with their wires unchanged, partition  all                                  \-                                                       104 of 27,829 compared rerouted (miss)           129 of 27,752 compared rerouted (miss)
Same, top                                                      all                                  \-                                                       138 of 19,543 compared rerouted (miss)           115 of 19,659 compared rerouted (miss)
Abstract of the partition (LEF)                                equal to release 1.0's               \-                                                       equal                                            equal
Frozen outline, pins, pin order, ports, placement, clock tree  unchanged but for the listed cells   \-                                                       pass at both levels                              pass at both levels
Equivalence with the new netlist                               proved                               \-                                                       pass at both levels                              pass at both levels
Scan chains flush, partition / top                             every chain                          4 + 18 chains                                            4 chains, 3,118 flops / 18 chains, 15,604 flops  4 chains, 3,153 flops / 18 chains, 15,744 flops
Control outputs known after reset (four-state)                 all                                  pass                                                     pass                                             pass
SLVT share, chip tracks, top floorplan                         as release 1.0                       pass                                                     pass                                             pass
Partition starting utilization (floorplan check)               50% (A), about 54% (B)               51.0% / 51.2%                                            pass                                             51.2% (miss, as release 1.0)
Line / branch coverage, partition / top                        >= 90%                               100 / 99.5%, 98.2 / 96.2%                                100 / 99.5%, 98.2 / 96.4%                        100 / 99.5%, 98.3 / 96.4%
Mutants, all / control, partition / top, release runs          >= 85% / 70%                         A: 96.7 / 95%, 96.7 / 100%; B: 96.7 / 100%, 96.7 / 100%  96.7 / 95%, 96.7 / 100%                          96.7 / 100%, 96.7 / 100%
=============================================================  ===================================  =======================================================  ===============================================  ===============================================

Release 1.2
-----------

``signoff run --release`` gives ``SIGNOFF PASS`` on all four release 1.2
configurations, both levels of both revisions (run 310). The release rests
on run 310, ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit
511a31d, with an empty ``build/`` and ``HOME``. That run built releases
1.0, 1.1 and 1.2 of both revisions from synthesis, signed off the four
release 1.2 configurations and ran every project check on them in 5 h 03
min (18,168 s), with 43 of 46 steps passed (``310-release-1-2-signoff.rst``).
The three failed steps are rows in ``signoff/pending``: revision B's
utilization, and the wires-kept target of both partitions. The build misses
the 5-hour target by 168 s. Commits after 511a31d change CI, the order in
which ``make signoff`` hands out its memory slots, tests and documents; no
stage input.

Release 1.2 is release 1.1 with groups of spare cells at both levels, added
as a placement ECO on release 1.1's routed databases (specification,
section 14; design review, section 4, findings S1 to S6). The spare stage
places the groups in free sites with every released cell locked, ties
their inputs to the group's own tie cells, and routes only the tie nets
with every other net held. The partitions take release 1.1's route stage,
whose whole-database route clears the markers and moves existing nets. The
tops route the tie nets again in rounds of their own, with obstructions
over the markers (``scripts/spare_route.sh``), and keep every wire.

========================  ==========================================================  =========================  ======================
Level                     Spare ECO, run 310                                          ``make signoff``, run 310  ``--release``, run 310
========================  ==========================================================  =========================  ======================
``prach_occ`` revision A  306 spares in 18 groups (1.11%), within 16.6 um; 54 nets     ``SIGNOFF PASS``           ``SIGNOFF PASS``
                          of 27,953 rerouted (miss)
``prach_occ`` revision B  306 spares in 18 groups (1.12%), within 17.7 um; 78 nets     ``SIGNOFF PASS``           ``SIGNOFF PASS``
                          of 27,875 rerouted (miss)
``prach_top`` revision A  360 spares in 40 groups (1.87%), within 21.6 um; no          ``SIGNOFF PASS``           ``SIGNOFF PASS``
                          existing net rerouted
``prach_top`` revision B  360 spares in 40 groups (1.85%), within 21.5 um; no          ``SIGNOFF PASS``           ``SIGNOFF PASS``
                          existing net rerouted
========================  ==========================================================  =========================  ======================

No cell was moved, removed or resized, and the partitions' abstracts equal
release 1.0's. The final DEFs of all four levels equal run 309's build byte
for byte, and the recorded figures equal run 309's. Against release 1.1 (run
306), setup, hold and power changed by under 1 ps and 0.01 mW at every
level but partition A's setup (+25.3 to +22.2 ps, 2.7 ps of which came with
release 1.1's rebuild at the new patch order). Some of these changes are
for the worse beyond leakage, which the release misses. The comparison is
in run 310's record.

Release 1.2's figures are listed below, each from run 310's sign-off runs
(``--record``, then ``--release``) and project checks unless a run is
named. Figures of paths and power that touch the SRAMs rest on
typical-only macro views and are estimates.

.. csv-table::
   :header-rows: 1
   :widths: 30 20 25 25

   "Target", "Limit", "Revision A", "Revision B"
   "Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition / top with partition views", "setup >= 0", "+22.2 / +21.6 ps", "+45.0 / +17.5 ps"
   "Hold at FF, partition / top", ">= 0", "+7.1 / +5.5 ps", "+6.7 / +8.0 ps"
   "Flat timing across both levels, setup / hold", ">= 0", "+21.6 / +5.5 ps", "+17.5 / +8.0 ps"
   "Boundary budgets, flat, every corner (worst at SS)", "inputs <= 450 ps, outputs <= 520 ps", "364.3 / 320.5 ps", "391.8 / 421.5 ps"
   "Partition inputs within two cells of a register", "all", "129 of 129", "129 of 129"
   "Occasion, partition alone / four partitions", "<= 35,000 cycles", "33,477 / 33,583", "33,629 / 33,648"
   "SLVT share, each level", "<= 35%", "0.5% / 0.4%", "0.4% / 0.5%"
   "Partition starting utilization", "50% (A), about 54% (B)", "51.0%", "51.2% (miss)"
   "Cells, partition / top own logic (synthesis)", "about 25,000 / 12,000 (A), +2,000 / a few hundred (B)", "26,294 / 16,411", "26,293 / 16,409"
   "Spares, partition / top (share of the level's cells)", "about 1 to 2%", "306 (1.11%) / 360 (1.87%)", "306 (1.12%) / 360 (1.85%)"
   "Largest distance from a cell to a spare group, partition / top", "about 20 um (check: 22 um)", "16.6 / 21.6 um", "17.7 / 21.5 um"
   "Cells moved, removed, resized by the spare ECO, both levels", "0", "0, 0, 0", "0, 0, 0"
   "Existing nets rerouted by the spare ECO, partition; top", "0", "54 of 27,953 (miss); 0 of 19,852", "78 of 27,875 (miss); 0 of 19,972"
   "Against release 1.1 (run 306): slack, power beyond leakage, partition / top", "not worse", "setup -3.1 ps (-0.4 against 1.1 rebuilt) / +0.2 ps, hold -0.2 / -0.4 ps, own power up to +0.002 mW (miss)", "setup -0.6 / +0.2 ps (-0.8 against 1.1 rebuilt), hold +0.0 / +0.1 ps, own power up to +0.002 mW (miss)"
   "Abstract of the partition (LEF)", "equal to release 1.0's", "equal", "equal"
   "Frozen outline, pins, pin order, ports, placement, clock tree", "unchanged but for the spares", "pass at both levels", "pass at both levels"
   "Equivalence with the netlist", "proved", "pass at both levels", "pass at both levels"
   "Static IR drop VDD / VSS, partition; top", "<= 0.5%; <= 2.5%", "0.23 / 0.22%; 1.84 / 1.15%", "0.23 / 0.22%; 1.84 / 1.15%"
   "Static IR drop, both levels (``check-ir-split``)", "<= 3% per rail", "2.07% / 1.37%", "2.07% / 1.37%"
   "Power at TT, workload, partition / top", "-", "52.98 / 235.05 mW", "52.97 / 234.96 mW"
   "Slew, capacitance, fanout", "within limits", "pass at both levels", "pass at both levels"
   "DRC (deck, sampled windows), router, LVS", "clean", "pass at both levels", "pass at both levels"
   "Register skew, insertion at SS, top", "-", "46 ps, 444 ps", "58 ps, 416 ps"
   "Chip M7 tracks free, database and abstract", "all 1,708", "pass", "pass"
   "Scan chains flush, partition / top", "every chain", "4 chains, 3,118 flops / 18 chains, 15,604 flops", "4 chains, 3,153 flops / 18 chains, 15,744 flops"
   "Control outputs known after reset (four-state)", "all", "pass", "pass"
   "Line / branch coverage, partition / top", ">= 90%", "100 / 99.5%, 98.2 / 96.4%", "100 / 99.5%, 98.3 / 96.4%"
   "Mutants, all / control, partition / top, release runs", ">= 85% / 70%", "96.7 / 95%, 96.7 / 100%", "96.7 / 100%, 96.7 / 100%"

``make handoff VARIANT=a12`` and ``VARIANT=b12`` ran on run 310's build and
wrote 35 files each, with the spare map of each level
(``doc/integration.rst``, sections 13 and 14).

Release 1.3
-----------

``signoff run --release`` gives ``SIGNOFF PASS`` on all four release 1.3
configurations, both levels of both revisions (run 313). The release rests
on run 313, ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit
8aa9f2d, with an empty ``build/`` and ``HOME``, which built both levels of
both revisions from synthesis to GDS, signed them off and ran every
project check on them in 2 h 06 min (7,565 s), with 31 of 32 steps passed
(``313-release-1-3-signoff.rst``). The failed step is revision B's
starting utilization, the row in ``signoff/pending``, so revision B is not
signed off as a whole. The release runs ran at commit 0b992cb, which
differs from 8aa9f2d only in records (``runs/signoff.csv``,
``signoff/pending``) and documents.

Release 1.3 mends four faults of the top in the RTL (design review, C2,
C5, R9 and T1) and lays both levels out anew, with release 1.1's logic in
the RTL and release 1.2's spare cells placed by the global route stage. Its
outline and every signal pin equal release 1.2's floorplans at all four
levels. Since every cell and wire is new, it has no wires-kept or frozen
placement target against release 1.2.

========================  =========================  ======================
Level                     ``make signoff``, run 313  ``--release``, run 313
========================  =========================  ======================
``prach_occ`` revision A  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision A  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_occ`` revision B  ``SIGNOFF PASS``           ``SIGNOFF PASS``
``prach_top`` revision B  ``SIGNOFF PASS``           ``SIGNOFF PASS``
========================  =========================  ======================

Release 1.3's figures are the README's table of targets. ``make handoff
VARIANT=a`` and ``VARIANT=b`` ran on run 313's build and wrote 35
files each, with the spare map of each level.
