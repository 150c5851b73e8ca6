.. ----------------------------------------------------------------------------
.. 009-partition-closed.rst  Partition rebuilt with the boundary change and the ECO stage
.. ----------------------------------------------------------------------------

009 Partition closed again
==========================

This run rebuilt ``prach_occ`` from synthesis in the working tree of commit
5b1280b: the RTL of commit 84f0b4b (partition inputs within two cells of a
register, run 112), the macro supply vias of run 107, the shared floorplan
procedure, clock buffers named apart, and the new ECO stage (run 110). It
then made the whole sign-off run, with ``--record`` to renew
``runs/signoff.csv``.

The routed database missed one check when the ECO stage extracted it:

::

    [INFO FLW-0802] misses before the ECO: 24 slew, capacitance or fanout
    u_sort/_11282_/B                      320.00  323.46   -3.46 (VIOLATED)
    [INFO FLW-0801] 33 cells added or resized
    [INFO FLW-0602] 0 DRC markers, 0 antenna violations, 0 unrouted nets

The 24 slew misses, of 3.5 ps at most, lay on one of the sorter's broadcast
nets. The ECO repaired them and, with its 10 ps margins, the hold of the
fast corner, and routed the partition again in 1,649 s (detailed route
alone: 1,475 s).

::

    SIGNOFF PASS prach_occ-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are sign-off's unless another source is named.

=======================================  ==============  ==============
Figure                                   Run 008         Run 009
=======================================  ==============  ==============
Synthesized cells                        25,790          26,391
Starting utilization (floorplan)         50.1%           51.0%
Placed cells                             27,236          27,813
Setup slack, SS, functional              +19.2 ps        +49.1 ps
Hold slack, worst corner (FF)            +6.1 ps         +7.9 ps
Flow's ECO, before / after (slow setup)  n/a             +19.7 / +28.1 ps
IR drop, worst rail                      0.33%           0.25%
Power at TT, workload                    52.9 mW         52.9 mW
Router violations, DRC (deck)            0, 0            0, 0
M4.W.3 on the whole GDS (deck's rule)    7,776           0
Bench occasion                           33,477 cycles   33,477 cycles
Line / branch coverage                   100 / 99.5%     100 / 99.5%
Mutants, all / control                   29/30, 19/20    30/30, 19/20
=======================================  ==============  ==============

The M4.W.3 count on the whole GDS comes from the deck's M4.W.3 rule run
alone over the stream, since sign-off's deck runs on 36 of the die's 91
windows. The boundary change added 601 cells, mostly the report stage's
179-bit select, and moved the starting utilization from 50.1% to 51.0%,
within the floorplan check's 2 points of the specification's 50%.
