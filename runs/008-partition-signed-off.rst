.. ----------------------------------------------------------------------------
.. 008-partition-signed-off.rst  Partition grid, routing and full sign-off
.. ----------------------------------------------------------------------------

008 Partition signed off
========================

This run rebuilt the partition from its floorplan in a clean clone of commit
9693275 (``make occ-gds occ-views``) and made the whole sign-off run on it
(``signoff run signoff/prach_occ.toml --record``). It ended with
``SIGNOFF PASS``. The same scripts, run in the working tree, gave an
identical netlist, abstract and Liberty views.

Supply drop
-----------

Run 007 missed the partition's 0.5% share of the static drop at the window
buffers and in the rows beside the accumulator banks, each fed from a
single M5 strap of the 5.4 um grid.

::

    fail drop/VDD: 1.0397 % (at most 0.5), 7.28 mV at u_window/u_peak.u_macro (56.563, 106.8)

OpenROAD's own drop analysis on the placed database, with the locked macro
powers, reproduced the miss (8.1 mV) and compared four grids. M5 and M6
pairs every 2.7 um, with M5 pairs of 0.216 um every 0.864 um over the
macros, read 1.6 mV. That grid was kept. Detailed routing then needed five
passes, as before, and ended with no violation.

::

    [INFO DRT-0199]   Number of violations = 7577.
    [INFO DRT-0199]   Number of violations = 0.
    PASS  ir           2 of 2 items passed, 284 s

Structure
---------

The first whole run of the working tree failed only structure, on nine
inputs that revision A does not read (``in_tuser[7:6]``, the destination
field that the top's crossbar decodes, and the table entry's mask and
reserved bits). They are listed under ``[[allow]]`` with that reason.

Results
-------

The figures below are sign-off's, functional mode, extracted parasitics.

=================================== =============== ===============
Figure                              Run 007         Run 008
=================================== =============== ===============
Setup WNS slow / typical / fast, ps +51.7 / +172.6  +19.2 / +163.4
                                    / +236.0        / +228.9
Hold WNS slow / typical / fast, ps  +15.4 / +12.0   +19.2 / +15.2
                                    / +7.0          / +6.1
Shift mode setup / hold, ns         +6.50 / +0.007  +6.47 / +0.006
Register skew, ps                   56.7            67.8
Port register skew, ps              25.3            34.4
Mean insertion slow, ps             271.8           278.4
Drop VDD / VSS, %                   1.04 / 0.78     0.29 / 0.33
Power at TT, mW                     52.9            52.9 (46.7 macros)
Router violations, DRC (deck)       0, 0            0, 0
Cells placed, cell area um2         27,197, 3,618   27,236, 3,620
SLVT share of cells                 not measured    0.5%
Verdict                             not a whole run SIGNOFF PASS
=================================== =============== ===============

The deck ran on 36 of the die's 91 windows, as sign-off samples them, and
17,907 markers of rules that stock blocks also break were not judged. The
macros are black boxes with typical-only views, so the drop, the power and
every path that touches them are estimates.
