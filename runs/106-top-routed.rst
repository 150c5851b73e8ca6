.. ----------------------------------------------------------------------------
.. 106-top-routed.rst  Routed top and its whole sign-off run
.. ----------------------------------------------------------------------------

106 Routed top
==============

This run took the top of run 105 through detailed route, fill, the final
database and the GDS with the partitions' streams merged in (commit
b829087, working tree), and made the whole sign-off run on it. Detailed
route ended with no violation after 1,420 s.

::

    [INFO FLW-0602] 0 DRC markers, 0 antenna violations, 0 unrouted nets
    [INFO FLW-0701] 27 nets renamed apart from instances
    SIGNOFF FAIL prach_top-a (not signed off): 22 passed; failed: structure,
        crossings, drc, slack, electrical, exceptions, levels, record

The first attempt to read the netlist stopped, since each clock buffer of
the top's own clock structure and its output net had one name, which
Verilog forbids. The final stage now renames such nets.

Findings of the sign-off run
----------------------------

::

    fail setup/func/SS: -0.021532 ns, u_rptmerge/g_input[1].u_slice.out_valid ... to
        u_rptmerge/g_bank[1].u_bank.u_ram/wd_in[2]; 2 of 6743 endpoints miss
    fail hold/func/SS: -0.009271 ns, smp0_tdata[59] to
        u_xbar/g_port[0].u_port.u_slice.skid_data[59]; 14 of 6741 endpoints miss
    fail slew/func/SS: 41 pins over; worst macro_clkbuf_u_rptmerge_g_bank__0___u_bank_u_ram/A 0.4494 ns
    fail rule/M4.W.3: 632 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/prach_top_func.sdc:97

- Structure failed on the report word's constant bits 63:46 and on
  `paddr[1:0]`, which the interface leaves undecoded. Both are now listed
  under `[[allow]]` with their reasons.
- Crossings failed for want of entries. The synchronizers, the two resets
  and the bridge's held data are now listed, the data as qualified by the
  request and acknowledge synchronizers.
- Levels failed because the working tree's partition report was of its
  first, failed run; the partition was run again and passed.
- The setup, hold and slew misses, the DRC markers and the stale false path
  are in `signoff/pending`. The slew lies at the report buffers' macro clock
  buffers, hung on a distant net of the east region's tree. The false path
  to `scan_out` matched paths only before the clock tree stage gated the
  scan outputs. The DRC markers lie in the top cell just inside the east
  edge of `u_occ3`, and their cause has not been traced.

Results
-------

The figures below are sign-off's, functional mode, extracted parasitics,
with the partitions as their timing views, and the project's own checks on
the same databases.

=================================== ==========================
Figure                              Run 106
=================================== ==========================
Setup WNS slow / typical / fast, ps -21.5 / +142.3 / +205.4
Hold WNS slow / typical / fast, ps  -9.3 / -3.4 / +0.7
Shift setup slow, ns                +0.73
Register skew, ps                   65.0
Port register skew, ps              31.8
Mean insertion slow, ps             417.2
Clock-pin slew at typical, ps       47.9
Drop VDD / VSS (16 um bumps), %     1.82 / 1.13
Power at TT, mW                     234.6 (224.7 in macros and partitions)
Router violations, DRC (deck)       0, 632 of M4.W.3
Cells placed, synthesized           17,674, 16,110
M7 wire of the top, um              384
SLVT share of cells                 0.5%
Scan chains flushed                 18 of 18, 15,516 flops
Flat timing setup / hold slow, ps   -21.5 / -9.3
Flat, latest partition input        521.5 ps after its mean clock (budget 450)
Flat, latest partition output       198.4 ps after its mean clock (share 520)
=================================== ==========================

A second whole run with these entries and the partition's passing report
ended ``SIGNOFF OPEN`` (25 passed; open: drc, slack, electrical,
exceptions) and wrote the top's figures to ``runs/signoff.csv``. The drop
split check adds 0.29% and 1.82% on VDD (2.11%) and 0.33% and 1.13% on VSS
(1.46%) against 3%.

Not run: an ECO on the routed database, which the flow does not have yet;
the DRC windows that the sample left out.
