.. ----------------------------------------------------------------------------
.. 111-top-closure.rst  Top of revision A rebuilt with this session's fixes
.. ----------------------------------------------------------------------------

111 Top closure, revision A
===========================

This run rebuilt ``prach_top`` from synthesis on run 009's partition views,
twice. The first build (commit 5b1280b's scripts, macros aimed 80 ps after
the earliest register) missed setup by 36.1 ps after detailed route at the
report buffers' write data: the round robin's select reached the macro pins
through six hold buffers, since the macros need 50 ps of hold. It was
stopped in its ECO. The second build (commit cdb0688 and later: the merger
writes its banks from a register stage, macros aimed 40 ps ahead, from taps
within 25 um) went to GDS and through the whole sign-off run, with
``--record``.

::

    [INFO FLW-0403] u_rptmerge/g_bank\[0\].u_bank.u_ram clocked from clknet_leaf_30_clk_east_net at 525.0 ps
    5_3_eco.before slow          -10.0     -289.4       -0.8       -0.8
    [INFO FLW-0802] misses before the ECO: setup/slow, hold/slow, 29 slew, capacitance or fanout
    5_3_eco.after slow           -21.0     -273.4       10.2        0.0
    fail setup/func/SS: -0.028025 ns, rpt_tready to u_rptmerge/u_output.skid_data[5]$_DFFE_PP_/D; 22 of 6871 endpoints miss
    SIGNOFF FAIL prach_top-a (not signed off): 25 passed; failed: drc, slack, electrical, exceptions

The drc, electrical and exceptions failures, and hold, are only the
pending rows of run 106 that nothing fails under any more; the rows are
removed. What is left is setup at the input ``rpt_tready`` to the report
stream's output register: the port keeps 550 ps of the cycle and the
register's clock arrives 70 ps before the top's mean arrival. The ECO could
not close it in one round, and its new route moved the slack from -10.0 ps
to -21.0 ps (sign-off -28.0 ps).

Each class of run 106 against this run, from sign-off unless named:

=====================================  ==============================  ==============================
Class                                  Run 106                         Run 111
=====================================  ==============================  ==============================
Setup, SS                              -21.5 ps, 2 endpoints (SRAM)    -28.0 ps, 22 (``rpt_tready``)
Hold, worst corner                     -9.3 ps, 14 endpoints           +7.5 ps
Slew, SS                               41 pins, 449 ps at macro bufs   pass (clock pins 42.9 ps)
DRC (deck), M4.W.3                     632 markers                     0 (run 107's via fix)
Stale exception                        1 (false path to scan_out)      0
M7 wire length                         384 um                          1,724 um
Flat timing, boundaries                input 702 ps (budget 450)       in 369.9 ps, out 372.1 ps (SS)
Partition inputs within two cells      4 of 129 over                   all 129
Register skew, insertion (slow)        65 ps, 417 ps                   60 ps, 445 ps
IR drop, top share                     1.82% / 1.13%                   1.84% / 1.15%
Power, TT workload                     234.6 mW                        235.1 mW
Placed cells, SLVT                     17,674, 0.5%                    19,557, 0.4%
Bench occasion                         33,582 cycles                   33,583 cycles
Chip tracks (``check-chip-tracks``)    pass                            pass, abstract included
Scan flush                             18 chains                       18 chains, 15,580 flops
=====================================  ==============================  ==============================
