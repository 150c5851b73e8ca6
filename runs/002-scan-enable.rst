.. ----------------------------------------------------------------------------
.. 002-scan-enable.rst  Unbuffered scan enable after placement
.. ----------------------------------------------------------------------------

002 Unbuffered scan enable
==========================

The first placement in the new outline met timing with 125 ps to spare, but
the slew report showed the scan enable net unrepaired. One port buffer drove
every SE pin of the 4,000 or so scan flops and the 16 clock gates.

::

    max slew
    Pin                                    Limit    Slew   Slack
    u_accum/write_delay[1][5]$_DFF_P_/SE  320.00 42591.83 -42271.83 (VIOLATED)

The functional constraints hold ``scan_en`` at 0 by case analysis, and
repair_design leaves a net with a constant value alone. Shift mode would then
see the full slew and delay of that net.

The flow now releases the case analysis on the scan enable while it places
and repairs (``read_flow_constraints``), and sets it again for the stage's
functional reports (``hold_scan_enable``). The enable then gets a buffer
tree, and the shift paths are timed in the flow too.

==================================== ========== ==========
Figure                               Before     After
==================================== ========== ==========
Worst slew on scan enable, ps        42,592     68
Functional WNS, ps                   +125.0     +108.0
Cells                                33,053     33,183
Standard-cell area, um2              4,538      4,553
==================================== ========== ==========

With the enable released, the flow's worst path is the enable itself, from
its 450 ps input budget through five buffers to an SE pin, with 1.3 ps to
spare at 1 GHz. That path exists only in the flow's view. After the clock
tree it needs watching, since repair would spend effort on it. The RTL also
changed between the two runs, so the 17 ps of functional slack are not all
due to the fix.
