.. ----------------------------------------------------------------------------
.. 007-routed-partition.rst  First routed partition under sign-off
.. ----------------------------------------------------------------------------

007 Routed partition
====================

The partition was taken from the placement of run 005 through the clock
tree of run 006, global routing on M2 to M6 with the clock on M4 to M6,
detailed routing, fill and GDS. The database of 20:29 was then judged by
the sign-off command with ``--only timing,layout,decks``.

::

    slack     setup/func/SS   +0.0428 ns  rpt_tready to u_report/rpt_tdata[30]
    slack     hold/func/FF    +0.0072 ns  u_sort/.../stored[1][58] to g_copy[0].value[0]/SI
    routing   rules           0 violations, 0 of 27,401 signal nets open
    clocks    port_skew/func/SS/clk  0.0249 ns (at most 0.05)
    power     total           52.91 mW on test=workload, func, TT
    ir        drop/VDD        1.0397 % (at most 0.5), at u_window/u_peak.u_macro
    ir        drop/VSS        0.82543 % (at most 0.5)
    drc       rule/M4.S.2     60 markers, 'Min. horizontal spacing between M4 : 40nm'
    lvs       pass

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

The drop is twice the partition's share, and the measured power is 52.9 mW
against the plan's 29 mW. The worst point is at a window buffer, so the M5
and M6 straps over the macros and the partition's supply pins need to be
denser; that is the next grid change. The M4 spacing markers lie along the
macros' pin edges and are not yet diagnosed. Function, logic (equivalence,
structure, crossings) and project checks were not part of this run.

After this run the tree stage was run again with the macro clock advance of
run 006 (100 ps) and routed again; that database has not yet been judged by
the sign-off command.
