.. ----------------------------------------------------------------------------
.. 113-clean-signoff.rst  make signoff from a clean clone, both revisions
.. ----------------------------------------------------------------------------

113 make signoff from a clean clone
===================================

This run is ``make signoff`` in a fresh clone with an empty ``build/`` and
no build link. It built both revisions of both levels from synthesis, the
layouts of the two revisions side by side, then ran ``signoff run`` on the
four configurations and the project's own checks.

It came in two parts, in the same clone:

1. **Commit 759dc8e, from an empty build folder**: 8,953 s of wall time
   (layouts 2,164 s for the partitions and 4,170 s for the tops, each pair
   side by side). Every layout built, and 19 of 24 steps passed. The four
   sign-off runs failed, for the reasons below.
2. **Commit 11f6ba3, with the same build folder**: the clone pulled the ECO
   fix below, and ``make signoff`` with ``SIGNOFF_RECORD=1`` redid only the
   stages whose inputs had changed: the ECO stage onward at both levels.
   Its figures are those of the README's table. All four
   configurations gave ``SIGNOFF PASS``, and the time was 1 h 46 min (6,351 s).

This is not one build of one commit from an empty folder. The stages
before the ECO ran at 759dc8e, and no script of those stages changed
between the two commits.

Changes that the run tests
--------------------------

**Row between the stacked window buffers (revision B's drop).** The rows
in a gap of at most ``FLOORPLAN_STACK_GAP`` (6 um) between two stacked
macros are now cut over the macros' width before the taps are placed
(``cut_stacked_rows`` in flow/scripts/floorplan.tcl). The floorplan logs
``15 rows cut between stacked macros``: nine in the window buffers' gap and
three in each bank column's gap, which the taps' halo had cut anyway. The
row that held run 201's hold buffer now ends west of the buffers.

::

    run 201  prach_occ-b  ir drop/VSS 0.83% (at most 0.5) at hold3051 (61.5, 102.6)
    run 113  prach_occ-b  ir drop/VDD pass 0.23357 % (at most 0.5), drop/VSS pass 0.21914 %

**rpt_tready setup at the top (revision A).** Run 111 missed setup by
28.0 ps at 22 endpoints, from the input ``rpt_tready`` to the report
stream's output register. The report of run 111's routed database, read
again one corner at a time:

::

    rpt_tready (in)                                 1.0296
    hold3419/Y (BUFx2_ASAP7_75t_R)                  1.0612   hold buffer, tree stage
    input75/Y (BUFx2_ASAP7_75t_L)                   1.0853
    u_rptmerge/hold3827/Y (BUFx2_ASAP7_75t_R)       1.1191   hold buffer, global route
    u_rptmerge/_4558_/Y (OR2x2_ASAP7_75t_L)         1.1521
    u_rptmerge/_4863_/Y (NOR2x1_ASAP7_75t_R)        1.1709
    u_rptmerge/hold3828/Y (BUFx2_ASAP7_75t_R)       1.2122   hold buffer, global route
    u_rptmerge/place2107/Y (BUFx12f_ASAP7_75t_L)    1.2580   fanout 92
    u_rptmerge/_4954_/Y (NOR2x1_ASAP7_75t_R)        1.3409
    u_rptmerge/_4955_/Y (AO21x1_ASAP7_75t_R)        1.3815
    slack (VIOLATED)                               -0.0280

Three hold buffers on the common stem cost 107 ps at the slow corner. At
the fast corner the same registers kept 49.8 ps of hold (out_data) and
89.0 ps (skid_data) with them. The output register was not early: its
clock arrived at 462.9 ps (late, slow), against a mean of 444.5 ps. The
70 ps between it and the input's reference register is the 5% derate on
two clock paths that part at the region roots. The estimates lost the
slack on the way:

- global route, both corners in one session: +17.8 ps;
- routed and extracted: -10.0 ps;
- the ECO's repair, on estimates: +12.2 ps;
- after the ECO's new route: -21.0 ps;
- sign-off, one corner a session: -28.0 ps.

Both-corner sessions read these port paths 6 ps better than sign-off's
one-corner sessions: -21.7 ps against -28.0 ps on the same database and
SPEF.

The fix is in the repair margins, not in the paths' exceptions or
budgets:

- Setup repair after the tree and at global route now keeps 40 ps
  (``CTS_SETUP_MARGIN``, ``ROUTE_SETUP_MARGIN``, formerly 20 and 10). Hold
  repair is held to the same setup margin, so it puts no buffer on a stem
  whose setup slack is less than that.
- The ECO keeps 30 ps (``ECO_SETUP_MARGIN``, formerly 10).

::

    run 111  prach_top-a  grt slow setup +17.8 ps; sign-off setup -28.0 ps (22 endpoints)
    run 113  prach_top-a  cts slow setup +44.7 ps; grt +44.6 ps; sign-off setup +20.8 ps

**ECO stage with nothing to repair (found by this run).** Both partitions
met every check on their extracted databases, so the ECO stage changed no
cell. It wrote its database from memory, after the extraction, and
extraction drops the detailed router's patches from the wires. Sign-off's
routing check then found 7,135 minimum-area markers on M2 in the
partition, and the deck found V1.M2.EN.2, M2.S.6 and M3.S.6 markers in the
partition and, through the merged streams, in the top. The same check
passed on 5_2_route.odb (``--only routing``, 6 of 6 items). It failed on
5_3_eco.odb with the note "no wire has a patch: extract_parasitics drops
them". The stage now copies the routed database when repair changed
nothing (commit 11f6ba3). Runs 009 to 111 had always rerouted in the ECO
stage, which made new patches.

Part 1 (759dc8e) against run 111 and 201
----------------------------------------

==============================  ================  ================  ================  ================
Figure, sign-off                prach_occ-a       prach_top-a       prach_occ-b       prach_top-b
==============================  ================  ================  ================  ================
Setup, worst (ps)               +23.3 (009 +49.1) +20.8 (111 -28.0) +45.9 (201 +21.0) +17.8 (202 +32.4)
Hold, worst (ps)                +6.7 (009 +7.9)   +5.0 (111 +7.5)   +7.0 (201 +8.5)   +7.7 (202 +4.3)
IR drop VDD / VSS (%)           0.23 / 0.22       1.84 / 1.15       0.23 / 0.22       1.84 / 1.15
Failed checks                   routing, drc,     drc, levels,      routing, drc,     drc (levels open)
                                lvs, record       record, slack*    lvs, record, ir*
==============================  ================  ================  ================  ================

\* Only a pending row under which nothing fails any more.

Part 2 (11f6ba3), the deciding figures
--------------------------------------

::

    SIGNOFF PASS prach_occ-a: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top-a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS prach_occ-b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top-b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

==============================  ================  ================  ================  ================
Figure, sign-off                prach_occ-a       prach_top-a       prach_occ-b       prach_top-b
==============================  ================  ================  ================  ================
Setup, worst (ps)               +23.3             +20.8             +45.9             +17.8
Hold, worst (ps)                +6.7              +5.0              +7.0              +7.7
IR drop VDD / VSS (%)           0.23 / 0.22       1.84 / 1.15       0.23 / 0.22       1.84 / 1.15
Power, TT workload (mW)         53.0              235.0             53.0              234.9
Cell area (um2)                 3,677             2,645             3,684             2,657
Top M7 wire length (um)         -                 1,622             -                 1,462
==============================  ================  ================  ================  ================

The record check is N/A in part 2, since ``SIGNOFF_RECORD=1`` wrote these
figures to ``runs/signoff.csv``. The part 1 failures of ``record`` were
figures that had moved from the old record: the slacks of the new builds.

Part 1's setup and hold figures equal part 2's at every level. The top's
ECO rerun in part 2 wrote a database byte for byte like part 1's, so the
final stage was not redone.

Project checks in part 2: every step passed for both revisions (floorplan, chip tracks, scan flush, four-state reset, flat timing at three corners, SLVT share, drop split), except revision B's partition floorplan check, whose starting utilization is 51.2% against about 54% (a row in ``signoff/pending``). In all, 23 of 24 steps passed.

Two faults in make's handling of the ECO stage were found after part 2:

- **ECO copy kept the old file date.** The stage's copy of the routed
  database kept that file's date, older than the stage's stamp, so every
  later make of the level redid the ECO stage (two minutes for a
  partition). The content stayed the same. Tcl's ``file copy`` keeps the
  date; the stage now sets it, in a commit after this run.
- **make handoff for revision B was stopped** while the sign-off run
  still read the same build folder: it had started redoing the
  partition's ECO stage for the reason above. It was started again once
  the run had ended, and wrote its 33 files (exit 0), as
  ``make handoff VARIANT=a`` had.
