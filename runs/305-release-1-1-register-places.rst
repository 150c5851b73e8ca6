.. ----------------------------------------------------------------------------
.. 305-release-1-1-register-places.rst  Release 1.1: new registers beside their logic
.. ----------------------------------------------------------------------------

305 Release 1.1 with the new registers beside their logic
=========================================================

Run 305 is release 1.1's ECO of both levels and both revisions again, in
run 303's build folder (release 1.0's layouts of that folder were not
touched), in two parts: part A with commit aa2a4ec, part B with commit
d745e78. Each ``make`` and ``signoff run`` ran by hand, level by level; no
``make signoff`` of these commits has run yet.

Cause found before the run
--------------------------

Run 303's tops failed on the change's own nets, which ran from the channel
west of ``u_occ3`` round that partition to the register file in the east
column (``303-release-1-1-tops.rst``, ``304-release-1-1-placement.rst``).
The channel was where the plan put the new registers: the plan
(``scripts/eco_netlist.py``) places a new register at the mean of the
existing cells within six gates of it, and that search followed the
register's clock pin. The clock net reaches every register of the level,
so each of the tops' eight new registers had about 3,050 "neighbours", and
its place was the centre of all registers, (207, 83) um, which the
legalizer moved to the nearest free row, in the channel. The same search
gave each new register the clock leaf nearest that place (``clk_south``)
and its scan successor (``u_xbar/arm_seen[1]``). The partitions' new
registers were placed the same way, at about (47.6, 65.9) um.

Commit aa2a4ec: the search follows no clock pin and no net of more than
64 loads (clock, reset, scan enable), and stops at the first shell of
gates that holds any existing cell. Read from the plan on the released
databases before any route: the tops' new registers now plan at x = 300
to 314 um, y = 122 to 142 um, among the register file's cells, on
``clk_east`` leaves, stitched before ``u_regs`` flops; the result does not
change for a fanout limit from 16 to 128. The partitions' registers plan
beside the cells that compute them (for example ``u_window/energy_clip``
at (44.8, 93.3) um, next to ``u_window/_5247_``).

Part A (commit aa2a4ec)
-----------------------

=====================================  ============  ============  ============  ============
ECO stage                              Part. A       Part. B       Top A         Top B
=====================================  ============  ============  ============  ============
Cells added / removed / resized        57 / 42 / 0   53 / 42 / 0   136 / 70 / 1  135 / 72 / 1
Changed nets                           124           123           304           310
Patch repair: setup at SS (estimate)   -0.9 ps       +34.3 ps      +26.7 ps      +25.5 ps
Held route: router markers             0             9             38            17
Rule check: new two-object markers     62            91            137           132
Whole-database round 1: new markers    1             0             1             0
Round 2 (their nets unrouted)          0             -             0             -
Route stage time                       2,222 s       1,579 s       3,489 s       2,220 s
=====================================  ============  ============  ============  ============

Partition A's patch estimate of -0.9 ps is at
``u_accum/g_bank[0].u_read_gate.u_cell/SE``, a clock gate's test-enable
pin, timed there on the patch's mix of released parasitics and placement
estimates; the path was not read further, since sign-off on the routed
partition timed +22.6 ps for the partition. Run 303's
tops had added 168 and 167 cells and changed 326 and 330 nets.

=====================================  =========================  =========================  =========================  =========================
``signoff run --record``               Partition A                Partition B                Top A                      Top B
=====================================  =========================  =========================  =========================  =========================
Setup, SS                              +22.6 ps                   +45.6 ps                   +21.4 ps                   +18.0 ps
Hold, FF                               +7.3 ps                    +6.7 ps                    +5.9 ps                    +7.8 ps
Slew over 0.32 ns                      none                       none                       none                       1 pin, 0.32012 ns
Power, TT                              52.97 mW                   52.97 mW                   235.04 mW                  234.95 mW
Verdict                                SIGNOFF PASS               SIGNOFF PASS               SIGNOFF FAIL               SIGNOFF FAIL
=====================================  =========================  =========================  =========================  =========================

Top A failed only on the pending rows of run 303 (``electrical`` and
``routing``), under which nothing failed any more; every check of the
layout passed, the routing check included. Top B's setup and its 46 slew
pins of run 303 were closed; its one remaining pin is
``u_link0/_623_/Y``, the driver of ``occ_cfg_level[7]`` into ``u_occ0``'s
input ``cfg_input_shift[1]``, a net outside the change with its released
wires: 0.32012 ns against 0.32 ns, where release 1.0's top B had 0.31883
ns. The cause is the partition's new view: the release 1.1 partition reads
the input shift for its clip flag, and its input capacitance at
``cfg_input_shift[1]`` rose from 1.3826 to 1.5876 fF (slow view). The
patch stage's timer, on the released parasitics, gave 0.31994 ns for the
same pin, so a check against the limit alone would not have caught it.

Commit d745e78: the kept nets into a partition (532 at top B) are open to
the patch stage's electrical repair, with their released parasitics and
the repair's margins (15% of slew, 10% of capacitance); a net that the
repair changes joins the change and is routed again, and the others are
closed again before the timing repair. The nets of every cell that the
repair resizes are routed again as well, since the cell's pins move. On
top B's patch stage alone this changed one such net, ``occ_cfg_level[7]``.
At the partitions, which hold no partition, nothing is opened.

Part B (commit d745e78)
-----------------------

The new patch stage is an input of both levels, so both partitions were
patched and routed again: their final DEF came out the same as part A's
(the GDS stage's content stamp did not change), and their sign-off runs
gave part A's figures again. The tops were patched and routed again on
them.

=====================================  ============  ============  ============  ============
ECO stage                              Part. A       Part. B       Top A         Top B
=====================================  ============  ============  ============  ============
Cells added / removed / resized        57 / 42 / 0   53 / 42 / 0   136 / 70 / 3  135 / 72 / 2
Kept nets into a partition changed     -             -             2 of 533      1 of 532
Changed nets                           124           123           309           313
Held route: router markers             0             9             44            25
Rule check: new two-object markers     62            91            145           123
Whole-database round 1: new markers    1             0             2             0
Round 2 (their nets unrouted)          0             -             0             -
Route stage time                       2,156 s       1,423 s       3,698 s       2,322 s
=====================================  ============  ============  ============  ============

The kept nets that the repair changed are ``occ_cfg_level[35]`` and
``occ_cfg_level[40]`` (top A) and ``occ_cfg_level[7]`` (top B), each by a
resized driver. The stage times ran beside other levels' routes and
sign-off runs and are not comparable with one another.

Sign-off and release runs, ``-j 3`` (partitions) and ``-j 4`` (tops), two
at a time:

=====================================  ==============  ==============  ==============  ==============
Check                                  Partition A     Partition B     Top A           Top B
=====================================  ==============  ==============  ==============  ==============
``signoff run --record``               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
``signoff run --release``              SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS 
Setup, SS                              +22.6 ps        +45.6 ps        +21.5 ps        +17.3 ps
Hold, FF                               +7.3 ps         +6.7 ps         +5.8 ps         +7.9 ps
Power, TT                              52.97 mW        52.97 mW        235.04 mW       234.95 mW
=====================================  ==============  ==============  ==============  ==============

Top B's first ``--record`` run with part B's layout was stopped after
its slack and electrical checks had passed, since it failed on the
pending rows of run 303 under which nothing failed any more; the rows
were removed and the run was started again. The release runs list the
clock-gate survivors of release 1.0 (the window unit's gate enable stuck
at 1 in the partition, a bank gate's test enable inverted at the top) and,
in partition A, the inverted ``current_minus``.

Project checks (``make``, each variant):

=====================================  =================================  =================================
Check                                  Revision A (a11)                   Revision B (b11)
=====================================  =================================  =================================
``occ-check-floorplan``                pass                               fail: utilization 51.2%, listed
``top-check-floorplan``                pass                               pass
``top-check-chip-tracks``              pass                               pass
``check-scan-flush``                   4 chains, 3,118 flops; 18 chains,  4 chains, 3,153 flops; 18 chains,
                                       15,604 flops                       15,744 flops
``check-xstate``                       pass                               pass
``check-flat-timing``                  +21.5 / +5.8 ps; every boundary    +17.3 / +7.9 ps; every boundary
                                       within budget at every corner      within budget at every corner
``check-slvt``                         pass                               pass
``check-ir-split``                     pass                               pass
``occ-check-eco-wires``                104 of 27,829 nets rerouted        129 of 27,752 nets rerouted
``top-check-eco-wires``                138 of 19,543 nets rerouted        115 of 19,659 nets rerouted
``occ-check-eco-wires-fault``          fails, as it must                  fails, as it must
=====================================  =================================  =================================

``check-ir-split`` reads the top's sign-off report; its first run of
each variant came during that variant's top sign-off run, found no report
and failed, as it must; it passed when run again after the release runs.
The floorplan row of revision B is the listed utilization miss.

``make handoff VARIANT=a11`` and ``VARIANT=b11`` wrote 33 files each in
``build/handoff/a11`` and ``build/handoff/b11`` (269 s and 282 s).

What is not yet done
--------------------

No ``make signoff`` of commit d745e78 or later has run from a fresh
clone; the release rests on that run. The picture
``prach_top_a11_routed.png`` is top A of part B (``scripts/routed_image.py``,
600 pixels wide).
