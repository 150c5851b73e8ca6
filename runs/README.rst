.. ----------------------------------------------------------------------------
.. README.rst  Implementation runs of both levels
.. ----------------------------------------------------------------------------

Runs
====

Each run below decided something about the flow or the floorplan of
``prach_occ`` or ``prach_top`` (variant ``a``). Timing is at the slow corner
(SS, 0.63 V, 100 C) in functional mode, with 30 ps of setup uncertainty and
5% derates (10% on the macros, which have a typical view only). Up to run
005 and in runs 101 to 104 it rests on placement parasitics and ideal
clocks. Area is the standard-cell area without taps.

The table lists the figures of each run as it ended.

==================== ==================== ======== ======== ========= ========= ========== ===========
Run                  Stage reached        WNS ps   TNS ps   Hold      Overflow  DRC count  Area um2
==================== ==================== ======== ======== ========= ========= ========== ===========
001-outline          floorplan            n/a      n/a      not run   n/a       not routed 4,440
002-scan-enable      detailed placement   +125.0   0        not run   0.10      not routed 4,538
003-constant-nets    detailed placement   +108.0   0        not run   0.10      not routed 4,553
004-placed-base      detailed placement   +118.9   0        not run   0.10      not routed 4,519
005-sort-depth-32    detailed placement   +135.6   0        not run   0.10      not routed 3,407
006-clock-tree       clock tree           +37.9    0        repaired  n/a       not routed n/a
007-routed-partition detailed route, GDS  +51.7    0        +7.0      0         0 (deck)   3,618
101-top-outline      floorplan            n/a      n/a      not run   n/a       not routed 2,187
102-top-grid         power grid           n/a      n/a      not run   n/a       not routed 2,187
103-top-placed       detailed placement   +88.0    0        not run   0.10      not routed 2,321
104-top-routed-views detailed placement   +75.8    0        not run   0.10      not routed 2,319
008-partition-signed detailed route, GDS  +19.2    0        +6.1      0         0 (deck)   3,620
105-top-clock-route  global route         +14.1    0        +10.0     0         not routed n/a
106-top-routed       detailed route, GDS  -21.5    -43.0    -9.3      0         632 (deck) 2,496
107-macro-vias       GDS, deck rule       n/a      n/a      n/a       n/a       0 M4.W.3   n/a
108-m7-partitions    global route         +14.4    0        n/a       0         not routed n/a
109-mutants          function             n/a      n/a      n/a       n/a       n/a        n/a
110-eco-stage        ECO on run 106       -19.0    -51.8    -5.4      0         0 (router) n/a
009-partition-closed ECO, GDS             +49.1    0        +7.9      0         0 (deck)   3,685
111-top-closure      ECO, GDS             -28.0    -424.4   +7.5      0         0 (deck)   n/a
112-boundary         flat timing          n/a      n/a      n/a       n/a       n/a        n/a
201-revision-b occ   ECO, GDS             +21.0    0        +8.5      0         0 (deck)   n/a
202-revision-b top   ECO, GDS             +32.4    0        +4.3      0         0 (deck)   n/a
113 occ, rev. A      make signoff         +23.3    0        +6.7      0         0 (deck)   3,677
113 top, rev. A      make signoff         +20.8    0        +5.0      0         0 (deck)   2,645
113 occ, rev. B      make signoff         +45.9    0        +7.0      0         0 (deck)   3,684
113 top, rev. B      make signoff         +17.8    0        +7.7      0         0 (deck)   2,657
114 occ, rev. A      release              +23.3    0        +6.7      0         0 (deck)   3,677
114 top, rev. A      release              +20.8    0        +5.0      0         0 (deck)   2,645
114 occ, rev. B      release              +45.9    0        +7.0      0         0 (deck)   3,684
114 top, rev. B      release              +17.8    0        +7.7      0         0 (deck)   2,657
301 occ, rev. A 1.1  ECO, GDS             +21.6    0        +6.8      n/a       0 (deck)   3,679
302 occ, rev. A 1.1  ECO, GDS             +22.0    0        +7.3      n/a       0 (deck)   3,679
302 occ, rev. B 1.1  ECO, GDS             +45.4    0        +6.8      n/a       0 (deck)   3,687
303 occ, rev. A 1.1  make signoff         +26.5    0        +7.3      n/a       0 (deck)   3,679
303 occ, rev. B 1.1  make signoff         +45.6    0        +6.7      n/a       0 (deck)   3,687
303 top, rev. A 1.1  make signoff         +13.1    0        +5.9      n/a       0 (deck)   2,659
303 top, rev. B 1.1  make signoff         -38.6    -60.5    +9.2      n/a       0 (deck)   2,671
304 occ, rev. A 1.1  ECO, GDS             +13.7    0        +7.4      n/a       0 (deck)   3,679
304 occ, rev. B 1.1  ECO, GDS             +45.4    0        +6.8      n/a       0 (deck)   3,687
304 top, rev. A 1.1  ECO, GDS             -210.3   -769.3   +6.7      n/a       0 (deck)   2,657
304 top, rev. B 1.1  ECO, GDS             -77.3    -124.3   +11.5     n/a       0 (deck)   2,668
305 occ, rev. A 1.1  ECO, GDS             +22.6    0        +7.3      n/a       0 (deck)   3,680
305 occ, rev. B 1.1  ECO, GDS             +45.6    0        +6.7      n/a       0 (deck)   3,687
305 top, rev. A 1.1  ECO, GDS             +21.5    0        +5.8      n/a       0 (deck)   2,654
305 top, rev. B 1.1  ECO, GDS             +17.3    0        +7.9      n/a       0 (deck)   2,666
306 occ, rev. A 1.1  release              +25.3    0        +7.3      n/a       0 (deck)   3,680
306 occ, rev. B 1.1  release              +45.6    0        +6.7      n/a       0 (deck)   3,687
306 top, rev. A 1.1  release              +21.5    0        +5.8      n/a       0 (deck)   2,654
306 top, rev. B 1.1  release              +17.3    0        +7.9      n/a       0 (deck)   2,666
308 occ, rev. A 1.1  ECO, sign-off        +22.6    0        +7.3      n/a       0 (deck)   3,680
308 occ, rev. A 1.2  ECO, sign-off        +22.2    0        +7.1      n/a       0 (deck)   3,714
309 top A 1.2 first  ECO, sign-off        +21.8    0        +5.7      n/a       0 (deck)   2,704
309 top, rev. A 1.2  ECO, sign-off        +21.6    0        +5.5      n/a       0 (deck)   2,704
309 occ, rev. B 1.2  ECO, sign-off        +45.0    0        +6.7      n/a       0 (deck)   3,721
309 top, rev. B 1.2  ECO, sign-off        +17.5    0        +8.0      n/a       0 (deck)   2,716
310 occ, rev. A 1.2  release              +22.2    0        +7.1      n/a       0 (deck)   3,714
310 top, rev. A 1.2  release              +21.6    0        +5.5      n/a       0 (deck)   2,704
310 occ, rev. B 1.2  release              +45.0    0        +6.7      n/a       0 (deck)   3,721
310 top, rev. B 1.2  release              +17.5    0        +8.0      n/a       0 (deck)   2,716
310 occ, rev. B 1.1  make, sign-off       +45.6    0        +6.7      n/a       0 (deck)   3,687
310 top, rev. B 1.1  make, sign-off       +18.3    0        +7.9      n/a       0 (deck)   2,666
311 occ, rev. A 1.3  make, sign-off       +50.8    0        +9.0      n/a       0 (deck)   3,666
311 top, rev. A 1.3  make, sign-off fail  +48.9    0        +6.4      n/a       0 (deck)   2,681
311 occ, rev. B 1.3  make, sign-off       +89.3    0        +5.8      n/a       0 (deck)   3,684
311 top, rev. B 1.3  make, sign-off fail  +43.4    0        +7.3      n/a       0 (deck)   2,659
311 top A 1.3 trial  global route         +41.3    0        -9.0      0         not routed n/a
312 occ, rev. A 1.3  make, sign-off       +45.3    0        +6.8      n/a       0 (deck)   3,697
312 top, rev. A 1.3  make, sign-off fail  +43.7    0        +8.4      n/a       0 (deck)   2,710
312 occ, rev. B 1.3  make, sign-off       +64.8    0        +5.4      n/a       0 (deck)   3,717
312 top, rev. B 1.3  make, sign-off fail  +27.8    0        +1.8      n/a       0 (deck)   2,699
313 occ, rev. A 1.3  make, sign-off       +46.9    0        +7.2      n/a       0 (deck)   3,697
313 top, rev. A 1.3  make, sign-off       +15.9    0        +7.7      n/a       0 (deck)   2,756
313 occ, rev. B 1.3  make, sign-off       +76.5    0        +5.1      n/a       0 (deck)   3,718
313 top, rev. B 1.3  make, sign-off       +7.5     0        +2.7      n/a       0 (deck)   2,724
313 occ, rev. A 1.3  release              +46.9    0        +7.2      n/a       0 (deck)   3,697
313 top, rev. A 1.3  release              +15.9    0        +7.7      n/a       0 (deck)   2,756
313 occ, rev. B 1.3  release              +76.5    0        +5.1      n/a       0 (deck)   3,718
313 top, rev. B 1.3  release              +7.5     0        +2.7      n/a       0 (deck)   2,724
==================== ==================== ======== ======== ========= ========= ========== ===========

Overflow is the global placer's final density overflow. Its routing
estimate found no overflowed tile in any run. Runs 101 to 104 are of the
top, ``prach_top``. For the top the global router was run as well, and at
the end of run 103 it left no overflowed tile.

From run 006 on, clocks are propagated through the built tree and the Hold
column gives the fast corner. Runs 007, 008 and 106 are timed by
sign-off on extracted parasitics, their Overflow is the global router's,
and their DRC count is the sign-off deck's. Run 105 gives the flow's own
figures after repair at global route. The Hold column of run 106 is its
worst corner (SS); it is +0.7 ps at FF.

Runs 009, 111, 201 and 202 are timed by sign-off on extracted parasitics;
their Hold column is the worst corner, and run 111's TNS is the flat timing
check's at SS. Run 110's figures are the flow's after its ECO on run 106's
database. Records 201 and 202 share one file, ``201-revision-b.rst``.
Run 113 is ``make signoff`` in a clean clone, at both levels of both
revisions, timed by sign-off (``113-clean-signoff.rst``).
Run 114 is ``make signoff`` of one commit (e3c1a97) from an empty folder,
followed by ``signoff run --release`` on the four configurations
(``114-release.rst``); its sign-off figures equal run 113's.
Run 301 is release 1.1's ECO on run 114's routed databases
(``301-release-1-1.rst``), timed by sign-off; its area is the partition's
cell area as sign-off reports it.
Run 302 is release 1.1's route stages of both revisions with the mended
route scripts, in the same build folder (``302-release-1-1-routes.rst``),
timed by sign-off; its partitions replace run 301's partition A.
Run 303 is ``make signoff`` of commit 00c060d in a fresh clone with an
empty build folder (``303-release-1-1-tops.rst``), timed by sign-off;
both tops fail sign-off on slew at the change's nets (89 and 46 pins), and
top B on setup as well; the DRC column is the deck's.
Run 304 is release 1.1's ECO of both levels again with the new cells
placed at the mean of their nets (commit 92ce86f, taken back in 5e6254d),
in run 303's build folder (``304-release-1-1-placement.rst``), timed by
sign-off.
Run 305 is release 1.1's ECO of both levels and both revisions with the
new registers placed beside their logic (commits aa2a4ec and d745e78), in
run 303's build folder (``305-release-1-1-register-places.rst``), timed by
sign-off; with d745e78 all four configurations pass ``--record`` and
``--release``.
Run 306 is ``SIGNOFF_RECORD=1 make signoff`` of commit 6c6c38f in a fresh
clone with an empty build folder and ``HOME`` (``306-release-1-1.rst``),
timed by sign-off, followed by ``signoff run --release`` on the four
release 1.1 configurations; its release 1.0 rows equal run 114's and are
not repeated.
Run 307 tests the order of the patch stage's dead-gate sweep on partition
A, three runs with the handle order and three by name
(``307-patch-order.rst``); it reached no layout, so the table has no row.
Run 308 rebuilt releases 1.0 and 1.1 on a new machine by hand and took
release 1.2's spare stage through partition A (``308-release-1-2-partition.rst``);
its rows are partition A of releases 1.1 and 1.2, timed by sign-off.
Run 309 took release 1.2 through all four levels by ``make`` and signed
off its four configurations with ``--record`` (``309-release-1-2.rst``);
its rows are timed by sign-off, and "top A 1.2 first" is top A's first
build, with release 1.1's route stage, which the second build replaced.
Run 310 is ``SIGNOFF_RECORD=1 make signoff`` of commit 511a31d in a fresh
clone with an empty build folder and ``HOME`` (``310-release-1-2-signoff.rst``),
followed by ``signoff run --release`` on the four release 1.2
configurations, timed by sign-off; its two "rev. B 1.1" rows are sign-off
runs of revision B's release 1.1 as that build rebuilt it.
The releases, with the run that signed off each and their figures, are
recorded in ``releases.rst``.

Run 311 is ``SIGNOFF_RECORD=1 make signoff`` of release 1.3's first
commits in a fresh clone (``311-release-1-3-first-build.rst``). Its
layouts carry no spare cell, and both tops fail sign-off's electrical
check on slew, so its rows are not a release; "top A 1.3 trial" is the
working build's top A, stopped in detailed routing, with the flow's
figures at global route (hold before repair).

Run 312 is the same at commit 5aabe57, with the spares in the layouts and
the scan input buffers (``312-release-1-3-spares.rst``); both tops fail
sign-off's electrical check on slew and the spare check's reach.

Run 313 is the same at commit 8aa9f2d, with the spares placed in the global
route stage and the tops' slew repaired to 30% under the limit
(``313-release-1-3-signoff.rst``). All four levels pass sign-off, and
``signoff run --release`` on the same build passed too, which makes it
release 1.3.
