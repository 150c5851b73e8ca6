.. ----------------------------------------------------------------------------
.. 006-clock-tree.rst  Macro clocks on the register tree
.. ----------------------------------------------------------------------------

006 Macro clocks and hold after the tree
========================================

The tree is built from the placement of run 005 with BUFx12 (LVT)
buffers and clock wires timed on M5. The six macros have their clock pins
taken off the net before the tree is built, so that the tree builder does
not give them a tree of their own, and each is hung on the register tree
afterwards through a BUFx12 of its own next to its clock pins. Repair then
sees the slow and the fast corner at once, with the SDC read again so that
the port budgets count from the registers' mean clock arrival.

In the first run the macro buffers were fed from the tree net nearest to
the pins among those arriving 60 ps ahead of the registers' mean. The delay
of the buffer and its wire was not counted, and the macros ended up later
than the gated registers that write them.

::

    u_window/energy_write[1]$_SDFF_PP1_/CLK   272.3   (launch, slow)
    u_window/u_energy.u_macro/clk             324.0   (capture, slow)
    library hold time                          50.0
    slack (VIOLATED)                          -41.7   (fast)

Each macro input needs 50 ps of hold at every corner, so 257 macro pins
were short by up to 50 ps, next to the port inputs and the scan paths. The
macro inputs have over 500 ps of setup to spare, and the macro outputs have
218 ps of clock-to-output, so the macro clock can come well ahead of the
registers. The buffers are now aimed 100 ps ahead of the earliest register
(CTS_MACRO_ADVANCE), and the choice of feeding net is corrected from the
timed arrival. The macro clocks arrive at 181 to 211 ps at the slow corner,
against 279 to 328 ps at the registers, and no macro pin needs hold repair.

The figures before and after are listed below, slow corner unless noted,
before and after the hold repair of the tree stage.

===================================== ============= =============
Figure                                Before        After
===================================== ============= =============
Macro clock arrival, ps               about 320     181 to 211
Hold WNS before repair, slow/fast, ps -61.4 / -50.5 -73.0 / -47.9
Macro pins short of hold (fast)       257           0
Hold endpoints repaired               1,202         863
Hold buffers inserted                 2,041         1,486
Area added by hold repair             +3.1%         +2.2%
Setup WNS after repair, flow view, ps +44.2         +37.9
===================================== ============= =============

The hold endpoints left are the input ports, whose budget counts from the
mean arrival with the 5% derates on both clock paths, and the scan paths
between flops on different leaves. Two trials were not kept. Freeing the
HB delay cells for hold repair took about 1,100 cells in place of 1,486
buffers (+1.8%), but the platform bars those small cells to ease congestion. A
sink cluster of at most 20 flops within 20 um raised the register skew from
47 to 67 ps at the slow corner, so the tree builder's own clustering stays.

The worst setup path of the flow's view, with the scan enable free, is the
scan enable into the clock gates' test pins (+38 ps). In functional mode
the scan enable is held low, and the slow corner closes at +55 ps.
