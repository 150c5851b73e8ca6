.. ----------------------------------------------------------------------------
.. 110-eco-stage.rst  ECO stage on the routed database
.. ----------------------------------------------------------------------------

110 ECO stage
=============

The flow gained a stage between detailed route and the final stage,
``5_3_eco`` (``flow/scripts/eco.tcl``, ``make eco``). It extracts the routed
database with the rules and cut resistances of the final stage and of
sign-off (sign-off's own SPEF of run 106 differs from the flow's only in its
date and divider), reads the result into the slow, typical and fast corners,
and reads the flow's constraints with the scan enable free and the scan
inputs' false paths taken off, so that one session covers both modes. Its
attempts were run on run 106's routed top (``5_2_route.odb``) in a scratch
folder.

Incremental routing
-------------------

Two ways of keeping the wires of the nets that repair left alone failed.

============================================  ===========================================================
Attempt                                       Detailed router
============================================  ===========================================================
Changed nets' wires removed, guides on        306,940 markers at 30% of the first pass, 17.6 GB; stopped
every net, from the incremental route
Guides on the changed nets only               Top: 742,522 markers after the first pass. Partition (8
                                              nets changed): 821,163 markers, then ``checkConnectivity
                                              break, net scan_in[0]``, a net that repair never touched
============================================  ===========================================================

So once repair has changed a cell, the stage removes every signal and clock
wire and routes the whole level again along the new global route. On the top
that took about 25 minutes and ended with no marker.

Accuracy
--------

With every net routed again, the slack of the repaired paths moved after
extraction. Run 106's top, with repair at a margin of 10 ps:

==========================  ==============  ==============  ==============
Slack, ps                   Before the ECO  Repair's view   After routing
==========================  ==============  ==============  ==============
Setup, slow                 -21.5           +6.1            -19.0
Hold, fast                  -12.3           +5.0            -5.4
Hold, slow                  -2.6            n/a             -1.6
==========================  ==============  ==============  ==============

In a first try, repair used wire load models for the nets it changed
(``EST-0027``), since reading a SPEF leaves no estimate source; the stage now
sets placement estimates as the source for those nets. The remaining error
comes from the new route of the clock and the changed nets, and is as large
as the misses, so the ECO cannot close the misses of run 106 by itself. The
causes were fixed upstream instead: the report buffers' clock (run 111),
hold repair at global route with 20 ps to spare at the top, and the
partition inputs (run 112). The ECO stage runs repair only where the
extracted database misses a check (setup or hold at any corner, slew,
capacitance or fanout), and leaves a clean database untouched.
