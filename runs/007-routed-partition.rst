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

The figures of the first routed run and of the final run, with all fixes
above, are listed below (functional mode, extracted parasitics, as the
sign-off command measured them).

=================================== =============== ===============
Figure                              First run       Final run
=================================== =============== ===============
Setup WNS slow, ps                  +37.2           +51.7
Setup WNS typical / fast, ps        +175.3 / +240.5 +172.6 / +236.0
Hold WNS slow / typical / fast, ps  +21.3 / +13.8   +15.4 / +12.0
                                    / +7.0          / +7.0
Shift mode setup / hold, ns         +6.49 / +0.007  +6.50 / +0.007
Register skew, ps                   63.5            56.7
Port register skew, ps              25.6            25.3
Mean insertion slow, ps             274.5           271.8
Clock-pin slew at typical, ps       37.9            31.0
Router violations, antennas         0, 0            0, 0
DRC markers judged (36 windows)     not run         0
Port buffers, slew                  fail            pass
Drop VDD / VSS, %                   1.04 / 0.83     1.04 / 0.78
Power at TT, mW                     52.9            52.9
Cells, cell area um2                27,190, 3,617   27,197, 3,618
=================================== =============== ===============

In the final run every group of ``--only timing,layout,decks`` passed but
the drop, which stays open at the two window buffers. Not checked here are
power-up behaviour, the DRC windows that the sample left out, and the top's
timing with these views.
