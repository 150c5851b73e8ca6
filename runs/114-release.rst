.. ----------------------------------------------------------------------------
.. 114-release.rst  make signoff of one commit from an empty folder; release runs
.. ----------------------------------------------------------------------------

114 make signoff of one commit, and the release runs
====================================================

This run is ``make signoff`` in a fresh clone of commit e3c1a97, with an
empty ``build/`` and no build link, in one part: both revisions of both
levels from synthesis to GDS, the ECO stage included, then ``signoff run``
on the four configurations and the project's own checks. It ended after
9,593 s (2 h 40 min) with 23 of 24 steps passed. The one failed step is
revision B's partition floorplan check (utilization), the row in
``signoff/pending``. After it, ``signoff run --release`` ran on each of
the four configurations against the same build folder, each partition
before its top.

Unlike run 113, no stage was reused from another commit. Commit e3c1a97
differs from run 113's second part (11f6ba3) in documents and records and
in one line of the ECO stage, which dates its copy of the routed database;
that line ran here.

Steps and wall time
-------------------

::

    signoff: PASS a_occ_layout (1990 s)
    signoff: PASS b_occ_layout (2057 s)
    signoff: PASS a_top_layout (4103 s)
    signoff: PASS b_top_layout (4225 s)
    signoff: PASS a_occ_signoff (367 s)
    signoff: PASS a_top_signoff (850 s)
    signoff: PASS b_occ_signoff (347 s)
    signoff: PASS b_top_signoff (957 s)
    signoff: FAIL b_occ_floorplan (10 s)    FLOORPLAN CHECK FAILED: 1 problems
    signoff: 23 passed, 1 failed
    exit 2 after 9593 s

The other 15 steps (floorplan, chip tracks, scan flush, four-state reset,
flat timing, SLVT share and drop split, for each revision) passed.

The ECO stage's dated copy: the top's layout step invokes the partition's
make again for its views, and that invocation redid no partition stage
(its log lists no stage with changed inputs), where before the fix it had
redone the partition's ECO stage every time.

Figures
-------

Every figure of the four sign-off runs equals run 113's (setup, hold,
power, cell area, wire length), and so do the flat-timing figures. The
build repeats exactly at the pinned thread counts.

==============================  ================  ================  ================  ================
Figure, sign-off                prach_occ-a       prach_top-a       prach_occ-b       prach_top-b
==============================  ================  ================  ================  ================
Setup, worst (ps)               +23.3             +20.8             +45.9             +17.8
Hold, worst (ps)                +6.7              +5.0              +7.0              +7.7
Power, TT workload (mW)         53.0              235.0             53.0              234.9
Cell area (um2)                 3,677             2,645             3,684             2,657
Wire length (um)                141,051           269,694           140,172           269,464
==============================  ================  ================  ================  ================

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6 --out build/signoff_release/NAME``
from the project's root, with ``build`` linked to this clone's build
folder, so that the lock check compared the locked limits too.

::

    SIGNOFF PASS prach_occ-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS prach_occ-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_top-b: 31 passed; not applicable: antenna, rebuilt, faults

Each took 8 to 21 minutes at six threads. The lock check compared the
locked limits, and the record check found every figure equal to
``runs/signoff.csv`` (run 113's). At a release the extra benches with the
clock-gate checks count for neither coverage nor mutants, so the mutant
runs list survivors that the plain runs did not:

::

    prach_occ-a  96.7% of 30 (3 equivalent), control 95% of 20
                 survivor: u_ctrl.window_enable stuck at 1 at the window gate's ENA
                 survivor: occ_detect current_minus inverted (unobservable, run 109)
    prach_top-a  96.7% of 30, control 100% of 20
                 survivor: a bank read gate's test enable inverted at pin SE
    prach_occ-b  96.7% of 30 (2 equivalent), control 100% of 20
                 survivor: the window gate's enable stuck at 1
    prach_top-b  96.7% of 30, control 100% of 20
                 survivor: a bank read gate's test enable inverted at pin SE

Coverage at the release: lines / branches 100 / 99.5% (partition), 98.2 /
96.2% (top), as in the plain runs.

Probe before the run (no figure of it is used): ``--release`` on run
113's build, in its clone, failed only ``record`` (that clone's
``runs/signoff.csv`` was the one before run 113) and, at the top,
``levels``, which reads the partition's latest run, there the failed
probe. The release runs above ran each partition before its top.

Hand-off
--------

``make handoff VARIANT=a`` (311 s) ran on this build after revision A's
release runs had ended, beside revision B's; ``VARIANT=b`` (341 s) ran
next, beside revision B's top release run, which passed. Each wrote 33
files to ``build/handoff/VARIANT`` and exited 0. They built the top's fast and typical timing views, which
``make signoff`` does not need, and redid no layout stage.

CI
--

``.ci/run`` in a fresh clone of the release commit 841a2a6, with an empty
``HOME``: 17 of 17 steps passed in 1,177 s.
