.. ----------------------------------------------------------------------------
.. 303-release-1-1-tops.rst  Release 1.1: routes of both levels kept inside
.. ----------------------------------------------------------------------------

303 Release 1.1 routes of the tops
==================================

Run 303 continues run 302 in run 114's build folder. The route stage
(``7_2_eco_route``, ``scripts/eco_route.sh``) was mended four times; each
mend re-stamped the route of every release 1.1 layout, and the last one,
commit 00c060d, routed all four. The release 1.0 stages were not rebuilt.
No ``make signoff`` of a clean checkout was run.

Route scripts, in order
-----------------------

==========  =====================================================================================
Commit      Change and the cause behind it
==========  =====================================================================================
a4a6c31     The changed nets take their route guides from the held route's global route, and
            a rip-up of a net with no guides stops the stage (``FLW-0972``). Cause of run 302's
            open ``net5277`` in top A: the held route routes the changed nets in a scratch
            session, and only their wires were carried back. The detailed router routes a net
            only inside its guides, and 168 of top A's nets had none, ``net5277`` among them.
            Once its wires were removed for the second round, the router left it open with no
            marker. The new check failed, as it must, on run 302's top A round-2 input
            (``net5277``). The extent obstructions also stood off the extent by the layer's
            spacing to a wide shape (72 nm on M4 to M7), for run 302's top B markers.
89e766f     Each side of the extent is fenced on each layer by a strip of minimum width at
            minimum spacing, with the wide strip from the wide-shape spacing on. Cause:
            partition B's first round with a4a6c31 kept two M4 spacing markers against the
            obstruction. The router keeps new shapes only the minimum spacing from an
            obstruction, and it had put a via on the M5 track at 64.380 um, whose M4 pad
            reached 64.403 um, 6 nm outside the extent (64.397 um).
3c66046     Tracks whose wire or via pads would reach outside the extent are taken out of the
            track grid during the route, and restored before writing. Cause: with the fence,
            partition B's first round kept the same via: the held route had put it there, and
            17 iterations of the whole-database route did not move it. Trimming the grids of
            partition B's released database and restoring them gave the original grids.
00c060d     The trim comes after the global route and before the detailed route. Cause: with
            the trimmed grid, the held route's global router stopped inside both partitions
            (``GRT-0229``, usage 1, limit 0).
==========  =====================================================================================

Partitions
----------

=====================================  ==================  ==================
Route stage (commit 00c060d)           Partition A         Partition B
=====================================  ==================  ==================
Changed nets                           118                 128
Held route: router markers             0                   9
Rule check: new two-object markers     55                  84
Whole-database round 1: new markers    1                   1
Round 2 (their nets unrouted)          0                   0
Stage time                             1,999 s             2,154 s
Nets outside the change rerouted       105 of 27,896       145 of 27,822
=====================================  ==================  ==================

Both partitions' release 1.1 LEFs again equal release 1.0's (the
abstract step passed). ``signoff run --record`` and then ``signoff run
--release`` ran on each, ``-j 3``:

=====================================  ==================  ==================
Sign-off                               Partition A         Partition B
=====================================  ==================  ==================
``signoff run --record``               SIGNOFF PASS, 29    SIGNOFF PASS, 29
``signoff run --release``              SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup, SS / hold, FF                   +26.5 / +7.3 ps     +45.6 / +6.7 ps
Power, TT                              52.97 mW            52.97 mW
=====================================  ==================  ==================

``make occ-check-scan-flush`` (4 chains; 3,118 and 3,153 flops), ``make
occ-check-xstate`` and ``make occ-check-floorplan`` passed on both, but
for revision B's listed utilization (51.2%). ``make
occ-check-eco-wires`` failed on both, as listed: 105 and 145 nets outside
the change were rerouted. ``make occ-check-eco-wires-fault`` failed on its
faulted database, as it must.
