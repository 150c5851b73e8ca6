.. ----------------------------------------------------------------------------
.. 301-release-1-1.rst  Release 1.1 as an ECO on the routed databases
.. ----------------------------------------------------------------------------

301 Release 1.1 ECO
===================

Release 1.1 (specification, section 13) was built as an ECO on run 114's
routed databases of release 1.0, in run 114's build folder, whose release
1.0 stages have the same input content as this commit's (every stage stamp
of both levels and revisions was checked unchanged). The stages are
``7_1_eco_patch`` (``flow/scripts/eco_patch.tcl``) and ``7_2_eco_route``
(``scripts/eco_route.sh``), after which the final stage, the GDS and the
views run as in release 1.0. No ``make signoff`` of a clean checkout of the
release 1.1 commits was run.

Netlist change
--------------

The changed RTL is synthesized with the flow's script. ``scripts/eco_netlist.py``
simulates both netlists over 32,768 patterns of the registers, macros and
ports, which carry the same names in both, and takes a register input or
an output as changed where its values differ. Comparing the netlists by
structure instead marked 874 endpoints and 7,669 cells of the partition as
changed, since ABC maps a changed unit afresh. Each changed cone is copied
from the new netlist, reusing every net of the routed database whose
values equal those of a released net; new registers are scan flops
stitched in front of the nearest scan flop of their clock, and each gets
the nearest leaf of its clock's tree. Gates that drive nothing after the
change are removed.

=================================  ==========  ==========
Partition, revision A              Plan        Database
=================================  ==========  ==========
Registers added                    4           4
Endpoints changed                  16          n/a
Cells copied or added              49          54
Cells removed                      n/a         42
Cells resized                      n/a         0
Nets touched                       n/a         118
=================================  ==========  ==========

Signoff's ``equiv`` check proves the final netlist equal to the new
netlist, register by register (6 of 6 items).

Placement and repair
--------------------

New cells are placed beside the existing cells that they drive and
legalized with every other cell locked. A first placement at the centre of
all their nets' cells put the report queue's new select 30 um from its
register and gave -59.5 ps of setup after routing; beside the register it
gave +21.9 ps. Repair then runs on the released SPEF for kept nets and
placement estimates for the rest, with kept nets and distant cells left
alone: it put one hold buffer on a new scan connection (-6.8 ps to +6.7 ps
at FF, in the flow's view with the scan enable free).

Routing
-------

Three ways were tried. The first two were measured on a synthetic change
of 20 cells (``tests/cases/eco_change.tcl``) on run 114's partition, the
third on release 1.1 itself.

=====================================================  =======  ==================  ================================
Attempt                                                Markers  Untouched changed   Notes
=====================================================  =======  ==================  ================================
1 Incremental global route, detailed route             0        59 of 27,937        2 changed nets left unrouted
2 Untouched nets held as special wires, changed nets   0        0                   sign-off found 46 corner spacing
  routed and spliced back                                                           and 7 short markers on release
                                                                                    1.1's partition A
2b As 2, releasing the held nets of new markers        n/a      n/a                 did not converge: 58, then 65
                                                                                    new markers
3 As 2, then one detailed route with every net plain   0        98 of 27,896        final flow on partition A
=====================================================  =======  ==================  ================================

The router takes held nets as fixed shapes and does not check corner
spacing, vias or cell shapes against them, so attempt 2 passed its own
check and failed sign-off's. The flow now checks the spliced database with
the router's rule check (``drt::check_drc``) with every net plain, against
the same check of the released database (which reads about 340 markers
within single nets that sign-off passes), and clears any new marker
between two objects with one detailed route of the whole database. That
route kept the wires of 27,734 of the partition's 27,896 nets; 98 nets
outside the change, the root of ``clk`` among them, were rerouted. The
target that every untouched net keeps its wires is missed by these 98 nets
(``make occ-check-eco-wires``, listed in ``signoff/pending``).

On partition B the same flow left one new marker after the whole-database
route: a short between the new register ``u_ctrl/energy_saturated`` and
the M2 wire of ``u_detect/_0203_``, which the router kept over the
register's place. The held route had first needed three held nets
released, and release rounds took about half an hour each on the top,
where 29 markers stood through 16 iterations. The flow was then changed:
the held route runs once with eight iterations and leaves its markers to
the whole-database route, which runs a second time with the wires of any
remaining marker's nets removed. Partition A was routed again with it and
gave the same database. On partition B the held route left 81 new markers;
the first whole-database route left one (an end-of-line keep-out between
``net2709`` and ``u_input/_05237_`` on M3), and the second, with those
nets' wires removed, left one corner spacing on M3 between
``clknet_leaf_23_u_input/input_clk`` and ``net2709``, which the router
itself reports clean, so partition B's stage fails. The top of revision A
(326 changed nets) left 29 markers after its held route of 1,480 s and 113
new markers in the rule check. Its whole-database route then stopped in
the first iteration with ``[ERROR DRT-1231] Pin eco_cell_135/Y does not
have access point``, so the top's stage fails. The held route asks for
eight access points a pin, the whole-database route does not; that, or
removing the net's wires and routing again, is the next attempt.

Timing of partition A
---------------------

The table lists sign-off's figures in functional mode.

==================  =============  =============
Partition A         Release 1.0    Release 1.1
==================  =============  =============
Setup, SS           +23.3 ps       +21.6 ps
Hold, FF            +6.7 ps        +6.8 ps
Power, TT           53.0 mW        52.97 mW
==================  =============  =============

``signoff run signoff/prach_occ_a11.toml`` gave ``SIGNOFF PASS`` (29
checks, last lines below), with frozen outline, pins, pin order, ports, placement and clock
tree against run 114's database (figures: 54 cells added, 42 removed, 0
resized, 0 moved). The ECO stages took 44 s of synthesis, 86 s of patch
and repair, 1,214 s of routing (of which 12 min is the whole-database
route) and 160 s to GDS and views.

::

    PASS  frozen       7 of 7 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  routing      6 of 6 items passed, 195 s
    PASS  drc          3 of 3 items passed, 568 s
    SIGNOFF PASS prach_occ-a11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed partition of release 1.1 is drawn in ``prach_occ_a11_routed.png``,
now from run 306's layout.
