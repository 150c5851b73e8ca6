.. ----------------------------------------------------------------------------
.. 302-release-1-1-routes.rst  Release 1.1: route stages of both revisions
.. ----------------------------------------------------------------------------

302 Release 1.1 routes
======================

Run 302 continues run 301 in run 114's build folder: the route stage
(``7_2_eco_route``, ``scripts/eco_route.sh``) was mended four times, and
each mend re-stamped and reran the route of every release 1.1 layout. The
release 1.0 stages were not rebuilt. No ``make signoff`` of a clean
checkout was run. The figures below are from the layouts of the last
route commit, 741751b (with the Makefile's 71710de), unless a line names
another.

Route scripts, in order
-----------------------

==========  =====================================================================================
Commit      Change and the cause behind it
==========  =====================================================================================
ce1c88c     A whole-database route that stops with DRT-1231 (a pin without access point) runs
            again with that pin's net unrouted, up to three times; a third rip-up round; a rip-up
            name that the design lacks stops the stage. Cause: run 301's top A stopped with
            DRT-1231 on ``eco_cell_135/Y``, and partition B kept one marker after two rounds.
0935f5c     Rip-up rounds stop after ``RELEASE_DRT_ITERATIONS`` (8) iterations. Where a rip-up
            round leaves router markers, the round before it stands if its new rule-check markers
            are only corner spacing or end-of-line keep-out between two nets. Cause: top B's
            second round held 8 M6 shorts through 9 iterations of about 4 minutes each. The
            released databases carry 10 to 23 such two-net markers of the router's rule check
            (``drt::check_drc``) a level, and sign-off's deck passed them there.
6e44b88     Every route keeps inside the released database's drawn extent (routing obstructions
            between it and the die edge, on every routing layer that no port pin reaches there);
            the whole-database route asks for eight access points a pin, as the held route does;
            the stage fails where a changed or unrouted net is left open. Causes: see the first
            sign-off of top A below.
741751b     A partition's release 1.1 abstract takes the released obstructions back
            (``scripts/eco_abstract.py``). Cause: with the route kept inside, partition A's
            obstruction shrank from 64.355 to 64.319 um, and the top's layout is made with the
            released abstract. Both partitions' 1.1 LEFs now equal release 1.0's byte for byte.
==========  =====================================================================================

The script ``eco_abstract.py`` failed, as it must, on a copy of the LEF
whose obstruction reached 64.643 um and on one with a pin's layer changed.
The open-net check of the whole-database route failed, as it must, on the
first top A database below, naming its five open nets.

First sign-off of top A (commit ce1c88c's route)
------------------------------------------------

Top A's whole-database route stopped with DRT-1231 on ``eco_cell_135/Y``,
``eco_cell_63/Y`` and ``eco_cell_43/Y`` (new OAI22x1 and AND3x1 cells) in
three attempts of about 11 minutes; the fourth routed, and a second round
cleared four new markers. ``signoff run signoff/prach_top_a11.toml``
then gave ``SIGNOFF FAIL``:

::

    FAIL  electrical   slew/func/SS: 87 pins over; worst eco_cell_253/A1 0.8297 ns (at most 0.32)
    FAIL  parasitics   5 of 19874 loaded nets have no or partial parasitics: net5249, eco_net_5, ...
    FAIL  lvs          shorts: net2459 to the inside of u_occ2; opens: 5 of 19886 nets
    FAIL  routing      opens: 5 of 19884 signal nets open
    FAIL  macros       lef/prach_occ: 12 differences from the LEF that the layout was made with

The five open nets are the three DRT-1231 pins' nets and two nets of the
second round's rip-up: the router, with their wires removed, reported no
marker and left them open. The partition's release 1.1 abstract had grown:
its whole-database route had drawn M2 wires out to 64.643 um, beyond the
released extent of 64.355 um, where the top routes ``net2459`` over
``u_occ2``. The slew misses follow the open nets. Setup (+21.7 ps), hold
(+5.9 ps), frozen, equivalence and the rule deck passed in that run.

Partitions
----------

The whole-database route of both partitions ran with commit 6e44b88's
scripts and every route kept inside the released extent (37 routing
obstructions).

=====================================  ==================  ==================
Route stage                            Partition A         Partition B
=====================================  ==================  ==================
Changed nets                           118                 128
Held route: router markers             0                   9
Rule check: new two-object markers     57                  85
Whole-database round 1: new markers    1                   1
Round 2 (their nets unrouted)          0                   0
Nets outside the change rerouted       107 of 27,896       147 of 27,822
=====================================  ==================  ==================

Both partitions' release 1.1 LEFs equal release 1.0's. ``signoff run
--record`` and then ``signoff run --release`` ran on each (``-j 3``):

=====================================  ==================  ==================
Sign-off                               Partition A         Partition B
=====================================  ==================  ==================
``signoff run``                        SIGNOFF PASS, 29    SIGNOFF PASS, 29
``signoff run --release``              SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup, SS / hold, FF                   +22.0 / +7.3 ps     +45.4 / +6.8 ps
Power, TT                              52.97 mW            52.97 mW
Cells added / removed / resized        54 / 42 / 0         61 / 42 / 0
Cells moved                            0                   0
Nets rerouted (sign-off's figure)      272                 320
=====================================  ==================  ==================

Sign-off's ``nets_rerouted`` counts every net whose wires differ, the
changed nets among them; ``make occ-check-eco-wires`` counts those outside
the change (107 and 147). ``make occ-check-scan-flush`` (4 chains, 3,118
and 3,153 flops), ``make occ-check-xstate`` and ``make
occ-check-floorplan`` passed on both, but for revision B's listed
utilization (51.2%), and ``make occ-check-eco-wires-fault`` failed on its
faulted database, as it must. The release runs list the mutants that survive
in release 1.0's release runs: the window gate's enable stuck at 1 (both
revisions) and, in revision A, the inverted ``current_minus``, which
cannot be seen at the ports (run 109).

Tops
----

Both tops were patched as in run 301 (top A: 168 cells added, 8 of them
registers, 70 removed, 8 resized, 326 changed nets; top B: 167, 8, 72, 7,
330) on the partitions' views above.

Top A (commit 6e44b88's route): the held route (1,284 s) left 35 router
markers and the rule check 103 new ones. The whole-database route, now
with eight access points a pin, met no DRT-1231 and left 3 new markers
(two end-of-line keep-outs and a corner spacing, six nets), so a second
round ran with those nets unrouted. The router ended that round after
six iterations with no marker, but left ``net5277`` open (``wire5281/Y``
apart), and the stage's new open-net check stopped it (``FLW-0968``), so
top A of release 1.1 has no layout in this run.

One cause was read from ``eco_cleanup.tcl`` and tried: the rip-up removes
the wires before ``global_route -start_incremental``, while the ECO steps
of ``signoff help closing`` remove them between ``-start_incremental`` and
``-end_incremental``. A copy of the script with the rip-up moved there was
run outside the flow on top A's first-round database with the same six
nets (eight iterations, six threads). It ended the same way: router
violations 53, 14, 2, then 0, and ``net5277`` open (``wire5281/Y``
apart). So that is not the cause, and the cause is not yet found; the five
open nets of the first top A sign-off were rip-up or DRT-1231 nets too.
The flow's script was not changed.

Top B (commit 6e44b88's route): the held route (986 s) left 17 markers
and the rule check 77 new ones. The whole-database route held two M5
spacing markers from its fourth to its last (45th) iteration, both between ``u_link0/_011_`` and
the new routing obstruction along the north edge: the top's drawn extent
ends at y = 172.973 um, on that net's own wire, and an obstruction that
starts at the edge of a drawn wire leaves no spacing to it. The stage
failed (``FLW-0962``). The obstructions need the layer's spacing between
them and the extent; that is not yet written, so top B of release 1.1 has
no layout.

Records kept of the failed attempts
-----------------------------------

- Partition A was routed again with ce1c88c's scripts before the extent
  change and gave the same database, GDS and views as run 301 (checksums
  equal); ``signoff run --release`` on it gave ``SIGNOFF PASS``, 30
  checks. That database is replaced by the one above.
- Partition B with ce1c88c's scripts needed three rounds (2,780 s) and
  gave ``SIGNOFF PASS`` (29 checks; setup +45.6 ps, hold +6.7 ps), and
  ``--release`` passed (30 checks); also replaced.
- Top B with ce1c88c's scripts: round 1 left two new markers (corner
  spacing and end-of-line keep-out on M6 between ``net5562`` and
  ``u_regs/net2571``, both changed nets); round 2 held 8 M6 shorts and was
  stopped after 9 iterations.
- A Makefile variable named ``ECO_ABSTRACT`` (71710de renamed it) joined
  the release 1.0 ECO stage's variables and started that stage again on
  both partitions; it was stopped within a minute, and make removed its
  target. The two release 1.0 partition databases ``5_3_eco.odb`` were
  restored from the clean build of commit 759dc8e, whose sha256 equals the
  one that the release 1.1 route stamps recorded for run 114's files, with
  that stage's log and reports; its stamp was written again by make and
  dated before the database. ``make -n`` then ran no release 1.0 stage of
  either revision or level.
