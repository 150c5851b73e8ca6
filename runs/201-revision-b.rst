.. ----------------------------------------------------------------------------
.. 201-revision-b.rst  Revision B of both levels in revision A's outline
.. ----------------------------------------------------------------------------

201 and 202 Revision B
======================

Variant ``b`` built both levels from revision B's patched copy
(``make revision-b``, patches 01 to 03 of ``eco/revision_b``) with the same
scripts as runs 009 and 111, the partition in revision A's outline with its
pins, macros and grid, the top with revision A's partition and macro places.
Both sign-off configurations hold a frozen table against revision A's
databases (outline, pins, pin order), and the floorplan check compares the
macro and partition places with revision A's floorplan.

::

    PASS  frozen       3 of 3 items passed
    FLOORPLAN: places: all 6 macros and partitions as in build/prach_occ/a/reports/2_1_floorplan.places.txt
    FLOORPLAN FAIL: starting utilization 51.2%, target 54%
    fail drop/VSS: 0.83214 % (at most 0.5), 5.83 mV at hold3051 (61.533, 102.6)
    SIGNOFF FAIL prach_occ-b (not signed off): 28 passed; failed: ir
    SIGNOFF FAIL prach_top-b (not signed off): 29 passed; failed: levels

The partition's ECO found setup -3.6 ps and repaired it to +20.0 ps; the
top's found -4.4 ps of setup and -18.2 ps of hold and ended at +36.8 ps and
+9.4 ps (sign-off +32.4 ps and +4.3 ps). The partition fails only its VSS
drop: a hold buffer sits on the one row between the stacked window buffers,
whose rails the grid reaches from the west end only. The top fails only for
the partition's verdict. The partition's starting utilization is 51.2%
against the specification's about 54%, since revision B adds 43 cells, not
about 2,000: its five reads a signature reuse revision A's read sequencer.

=====================================  ==============  ==============
Figure                                 Run 201 (occ)   Run 202 (top)
=====================================  ==============  ==============
Synthesized cells (A 26,391, 16,488)   26,434          16,458
Setup, SS                              +21.0 ps        +32.4 ps
Hold, worst corner                     +8.5 ps         +4.3 ps
IR drop, worst rail                    0.83% (miss)    1.84%
Power, TT workload                     53.0 mW         234.9 mW
Bench occasion                         33,629 cycles   33,648 cycles
Lines / branches                       100 / 99.5%     98.2 / 96.2%
Mutants, all / control                 100 / 100%      100 / 100%
Frozen outline, pins, pin order        pass            pass
DRC (deck), router                     0, 0            0, 0
=====================================  ==============  ==============

The own checks on variant ``b``: chip tracks, floorplan of the top, scan
flush (4 and 18 chains), four-state reset, SLVT (0.4%) and flat timing at
all three corners pass; the partition's floorplan check fails on
utilization and the drop split on the partition's VSS share.
