.. ----------------------------------------------------------------------------
.. 007-routed-partition.rst  Routed partition and its first sign-off runs
.. ----------------------------------------------------------------------------

007 Routed partition
====================

This run takes the tree of run 006 through global route with repair on
routed parasitics, detailed route, fill and the final database, and streams
the GDS. Global route used 26% of the M2 to M6 resources with no overflow
(M3 at 51%, M2 at 39%), and the functional slow corner had +32 ps there, so
detailed routing was started. It ended with no violation after five passes.

::

    [INFO DRT-0199]   Number of violations = 7081.
    [INFO DRT-0199]   Number of violations = 0.
    5_2_route: 893 s
    [INFO FLW-0602] 0 DRC markers, 0 antenna violations, 0 unrouted nets

The flow's final report reads the extracted parasitics at each corner and
agreed with the sign-off timing within 1 ps (+36.7 against +37.2 ps of
setup at the slow corner, +7.0 ps of hold at the fast one, in the first
routed run). Sign-off then failed on four items, each of which the flow
caused.

Scan outputs
------------

::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
    error run: the workload test=workload fails on the final netlist: ... scan_out f

Scan stitching ties each scan output port to the QN net of its chain's last
flop, which also feeds logic, so the port had no buffer and toggled in
functional mode, where the RTL holds it low and the bench checks that. The
tree stage now gates each scan output with the buffered scan enable and
drives the port from a buffer of its own. With the scan enable free in the
flow's view, those outputs would be held to the functional output budget
(-95 ps before repair), so repair leaves their setup to the shift mode,
which sign-off times at 10 ns (+6.5 ns).

Macro abstracts in the GDS
--------------------------

::

    fail rule/M4.S.2: 60 of 'Min. horizontal spacing between M4 : 40nm' at (22.57, 27.32) ...

The stream first kept each macro as its LEF abstract. In the abstract of
the accumulator bank a signal pin lies 24 nm from the end of a supply bar,
and the deck read those pins as metal. The macros now keep only their
outline, so that sign-off takes them as black boxes with their LEF pins,
and the markers went away.

Slew after extraction
---------------------

::

    fail slew/func/FF: 9 pins over; worst place2714/A 0.3299 ns (at most 0.32)

The four scan-output gates added loads to the net after the scan enable's
port buffer. Repair at global route met the 320 ps limit on its estimate,
and extraction came out 3% over. Repair at global route now keeps a margin
of 15% on slew and 10% on capacitance, which added one buffer on that net.

Supply drop
-----------

::

    fail drop/VDD: 1.0397 % (at most 0.5), 7.28 mV at u_window/u_peak.u_macro (56.563, 106.8)
    fail drop/VSS: 0.825 % (at most 0.5), 5.77 mV at macro_clkbuf_u_accum_g_bank__0___u_bank_u_macro

Most of the core stays under 2.8 mV (0.4%). The VSS maximum was at the
clock buffer of an accumulator bank, placed at the end of a short row beside
the bank, 3.8 um of M1 and M2 rail from the nearest M5 strap. The macro
clock buffers now sit under the nearest strap outside their macro, and
the drop there fell from 5.8 to under 3 mV. The remaining maxima lie at the
two window buffers, where the macro's 1.5 mW enters the macro grid, so they
belong to the power grid and are open.

Results
-------

The figures of the first routed run and of the run with the fixes are
listed below (functional mode, extracted parasitics).

=================================== =============== ===============
Figure                              First run       With fixes
=================================== =============== ===============
Setup WNS slow / typical / fast, ps +36.7 / +174.9  +56.8 / +180.3
                                    / +240.1        / +245.3
Hold WNS slow / typical / fast, ps  +21.3 / +13.8   +15.5 / +12.3
                                    / +7.0          / +6.0
Register skew slow / fast, ps       63.5 / 42.6     56.8 / 37.0
Mean insertion slow / fast, ps      274.5 / 156.3   272.3 / 155.5
Worst clock-pin slew, ps            50.9            54.0
Router violations, antennas         0, 0            0, 0
Sign-off DRC markers judged         not run         0
Port buffers, slew, drop            fail            drop open
=================================== =============== ===============

The run with the fixes predates the slew margin, whose result is in the
run table. Not checked here are power-up behaviour, the decks on the
windows that the DRC sample left out, and the top's timing with these views.

First routed run by check group
-------------------------------

The first routed database (20:29) was judged with ``--only timing,layout,decks``.
The results by group are listed below.

============================== ========================================
Check                          Result
============================== ========================================
slack, both modes, SS TT FF    pass (setup +42.8 ps, hold +7.2 ps worst)
clocks, electrical, sdc        pass
constrained, exceptions        pass
placement, macros, grid        pass
routing                        pass, 0 violations
parasitics, corners, power     pass, 52.9 mW at TT
antenna                        not applicable, the kit has no rules
lvs                            pass
drc                            fail, rule M4.S.2 (60 markers)
ir                             fail, 1.04% VDD and 0.83% VSS of 0.5%
============================== ========================================

