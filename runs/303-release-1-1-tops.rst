.. ----------------------------------------------------------------------------
.. 303-release-1-1-tops.rst  Release 1.1: routes of both levels kept inside
.. ----------------------------------------------------------------------------

303 Release 1.1 routes of the tops
==================================

Run 303 has two parts. First it continued run 302 in run 114's build
folder: the route stage (``7_2_eco_route``, ``scripts/eco_route.sh``) was
mended four times; each mend re-stamped the route of every release 1.1
layout, and the last one, commit 00c060d, routed all four. That build
folder was lost with its machine before the tops were signed off. Then
``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit 00c060d
with an empty ``build/`` and an empty ``HOME``, on 15 cores: it rebuilt
release 1.0 of both revisions and ran both ECOs of both revisions, then
signed off and checked all four variants (section "make signoff of
00c060d" below).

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

Tops
----

The tops routed with 00c060d in both builds with the same figures; those
below are the clean checkout's (``make signoff``, next section).

=====================================  ==================  ==================
Route stage (commit 00c060d)           Top A               Top B
=====================================  ==================  ==================
Cells added / removed / resized        168 / 70 / 8        167 / 72 / 7
Changed nets                           326                 330
Held route: router markers             31                  18
Rule check: new two-object markers     97 (142 nets)       80 (131 nets)
Whole-database round 1: new markers    5 (10 nets)         4 (2 nets)
Round 2 (their nets unrouted)          0                   0
Stage time                             4,044 s             3,510 s
Nets outside the change rerouted       98                  113
=====================================  ==================  ==================

Each new marker of the rule check is a corner spacing marker between two
nets. ``make top-check-eco-wires`` failed on both, as it must with nets
outside the change rerouted.

``make signoff`` of 00c060d
---------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of 00c060d, empty
``build/`` and ``HOME``, 15 cores: 43 steps passed and 11 failed, in
15,540 s (4 h 19 min). The layouts took 3 h 19 min (release 1.0's both
levels of both revisions side by side, 1 h 37 min to the top's GDS, then
the ECO of each level), the four sign-off and check chains 1 h.
``.ci/run`` of the same commit ran beside it at a lower priority and
passed, 32 of 32 steps in 1,495 s.

=============================  ===========  ===========  ===========  ===========
Step                           A            B            A 1.1        B 1.1
=============================  ===========  ===========  ===========  ===========
Layouts (partition, top)       pass         pass         pass         pass
``signoff run``, partition     PASS         PASS         PASS         PASS
``signoff run``, top           FAIL (1)     FAIL (1)     FAIL (2)     FAIL (3)
Floorplan, partition / top     pass / pass  miss / pass  pass / pass  miss / pass
Chip tracks                    pass         pass         pass         pass
Scan flush                     pass         pass         pass         pass
Four-state reset               pass         pass         pass         pass
Flat timing                    pass         pass         pass         fail (3)
SLVT share                     pass         pass         pass         pass
Drop split                     pass         pass         pass         pass
Wires kept, partition / top    -            -            fail / fail  fail / fail
=============================  ===========  ===========  ===========  ===========

(1) The routing check could not run: the kernel ended its router tiles
for memory (``openroad exited with -9``), with the four top runs of the
four chains at once. Every other check passed, and the 14 figures that
each run recorded equal run 114's rows in ``runs/signoff.csv``: release 1.0
rebuilds to run 114's figures. Run alone afterwards on the same layouts,
``signoff run --only routing`` passed on both tops (241 s and 265 s).

(2) Top A 1.1: the routing check was ended for memory in the same way;
the electrical check failed on slew at 89 pins at SS (39 at FF), worst
0.770 ns at ``eco_cell_239/A1`` against 0.32 ns; setup +13.1 ps, hold
+5.9 ps.

(3) Top B 1.1: setup -38.6 ps at SS on two endpoints, from
``u_apb/access_address[2]`` to ``u_regs/irq_status[8]`` (-60.5 ps in all),
which the flat timing check fails too; slew over at 46 pins at SS, worst
0.685 ns at ``eco_cell_197/A1``; routing passed; hold +9.2 ps.

The floorplan misses are revision B's listed utilization (51.2%). The
wires-kept checks: 105 and 145 partition nets outside the change
rerouted (A, B), and 98 and 113 top nets, as in the first part.
``signoff run --release`` then passed on both partitions of release 1.1
(``SIGNOFF PASS``, 29 checks, the record compared with the rows that
``make signoff`` wrote, which equal the first part's).

Cause of the tops' slew and setup misses
----------------------------------------

Read from the sign-off reports and the databases. Every slew miss is on a
net of the change. The ECO patch put the new cells of the top next to the
existing cells that they drive, and the eight new registers
(``irq_status[11:8]``, ``irq_enable[11:8]``) at the mean of the registers
within six gates of each, which include the report merger's: the
registers and most of their logic landed near x = 221 um, 80 um west of
the register file (x = 300 to 314 um) that they read and feed. The register
file's address-decode nets, driven by ``BUFx2`` cells, gained loads there:
``net2581`` grew from 66 um of wire (release 1.0) to 258 um,
``u_regs/net2123`` from 58 to 259 um. The patch's repair, on placement
estimates, found 21 slew violations and mended them, and gave +26.7 ps at
SS; the routed nets came out about 1.7 times their estimated length.

Mend, commit 92ce86f: after the plan's places, the new cells move together
to the mean of their nets' other pins, inputs and outputs alike, with every
existing cell fixed (``flow/scripts/eco_place.tcl``). Tried on the patched
tops of this run before it went in, it shortened the changed nets from
7,346 to 5,834 um (top A) and from 7,396 to 5,902 um (top B), and moved
the new registers to x = 270 to 272 um; the longest changed net fell from
152 to 128 um (A) and from 195 to 139 um (B). Whether that clears the slew
and setup misses is for the next route and sign-off (run 304).

Read in the route scripts and not mended
----------------------------------------

These were found by reading ``scripts/eco_route.sh``,
``flow/scripts/eco_route.tcl``, ``flow/scripts/eco_cleanup.tcl`` and
``flow/scripts/wires.tcl`` after commit 00c060d. None changes a result;
none was mended, so that the routed layouts stay those of 00c060d.

- The released extent is computed in an OpenROAD session of its own
  (``eco_extent.tcl``), which reads the released database once more.
- Where a rip-up round fails, the fall-back to the round before runs
  ``scripts/eco_drc_new.py`` again on that round's report, whose new
  markers the round had already listed.
- ``eco_cleanup.tcl`` traces an open net's wires twice
  (``wire_opens``), once to test and once to report.
- ``drawn_extent`` collects every box of the level in a list before taking
  its bounds, where running bounds would do.
- The list of changed nets is read by two readers of its own, one in
  ``eco_route.tcl`` and one in ``eco_cleanup.tcl``.
- The open-net check after each route covers the changed nets and the nets
  named in the rip-up list only; an untouched net that a whole-database
  round reroutes is judged by sign-off's routing check, not by the stage.
- The fence and the trimmed tracks keep new shapes a minimum spacing from
  the extent; an end-of-line keep-out or a non-default rule spacing wider
  than the fence's gap is not covered, and no layout met one.
