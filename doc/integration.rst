.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

========================================
Shandong-PRACH chip integration notes
========================================

1 The block
===========

``prach_top`` is handed over as one hard block that contains the four
``prach_occ`` partitions. Its die is 327.942 um x 173.880 um, fixed at RTL freeze
for both revisions, which use that outline and the same pins.
The chip places the block with its south edge toward the FFT engine and its
east edge toward the L1 controller, as the pin sides assume. Floorplan, ports
and registers are given in the specification and the interface specification.

2 Hand-off views
================

The views below are the hand-off set. ``make handoff VARIANT=a`` builds both
levels to GDS, writes the LEF and a Liberty model of each corner, each
corner in a session of its own, and gathers the set in
``build/handoff/VARIANT/``. Revision B (VARIANT ``b``) is not built yet. The
partition's views are included, because flat timing across the hierarchy
needs them.

==============  ===========================================  =============================================
View            Files                                        Content
==============  ===========================================  =============================================
GDS             ``prach_top.gds``                            Layout with the partitions merged in
LEF             ``prach_top.lef``, ``prach_occ.lef``         Abstract with pins, obstructions and supply straps
Liberty         ``prach_top_slow.lib``, ``_typical``,        Timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, also for ``prach_occ``
                ``_fast``
Netlist         ``prach_top.v``, ``prach_occ.v``             Final netlist with scan chains, hierarchical at the partitions
SPEF            ``prach_top.spef``, ``prach_occ.spef``       Extracted parasitics; the kit has one set of rules for every corner
SDC             ``prach_top_func.sdc``, ``_shift``           Constraints of each mode, also for ``prach_occ``
==============  ===========================================  =============================================

Timing figures near the macros rest on typical-only macro views with a 10%
derate and are estimates.

3 Pins
======

The pin sides are given in the specification, section 7.3. The rules below
hold for both revisions.

* Sample port N sits on the south edge under partition N, and ``clk`` and
  ``rst_n`` sit at the centre of the south edge.
* The report stream takes the north half of the east edge, and APB, ``irq``,
  ``pclk`` and ``presetn`` the south half.
* The scan ports sit on the west edge.
* Signal pins are on M4 on the east and west edges and on M5 on the south
  edge, on the routing grid. No pin is on M7 or above.
* A bus keeps its bits in order along the edge.

4 Routing over the block
========================

The chip owns every third M7 track over the whole outline, counted from the
first M7 track at the west edge, for the equalizer buses that pass over the
block. M7 runs vertically on a 64 nm pitch, so a chip track comes every
192 nm. The block has no wire, strap or pin on those tracks, and the LEF
abstract leaves them free. The other M7 tracks and all of M1 to M6 belong to
the block. M8 and M9 carry only the power straps of the block.

5 Power
=======

The supplies of the block are ``VDD`` and ``VSS``. Their straps run on M8 and M9
over the whole outline. The chip feeds each rail from bump pads of about 16 um
square on a 50 um pitch, connected to the M9 straps. The static IR-drop result
of the block assumes this feed, with each pad modelled as source points on the
M9 straps under it. A sparser feed or a feed at the block edge only does not
meet the specification's limit of 3% per rail, shared as 0.5% in each partition
and 2.5% at the top.

Each partition draws 52.9 mW at 1.0 GHz on the sustained workload at TT,
46.7 mW of it in its macros (sign-off's power check, run 008, with the
specification's macro powers, an estimate).

6 Clocks and resets
===================

The chip provides the clocks and resets below.

=============  ===================================================================================
Signal         Requirement
=============  ===================================================================================
``clk``        1.0 GHz in functional mode, 100 MHz in scan shift
``pclk``       200 MHz in functional mode, asynchronous to ``clk``, with a period of at least two ``clk`` periods. 100 MHz in scan shift
``rst_n``      Active low, may assert and release asynchronously, held low at least 4 ``pclk`` and 16 ``clk`` periods
``presetn``    Active low, may assert and release asynchronously, held low at least 4 ``pclk`` periods
``scan_en``    0 in functional mode, 1 in scan shift
=============  ===================================================================================

Both resets are synchronized inside the block. ``rst_n`` and ``presetn`` are
held high during scan shift. What each reset does at the ports is given in the
interface specification, section 9.

7 Timing models
===============

The Liberty model of the block carries its port timing against ``clk`` and
``pclk``. The budgets below are what the block assumes of the chip, and the
paths of the chip to and from each port must fit within them.

=========================  =======================  ======================================
Ports                      Budget of the chip       Clock
=========================  =======================  ======================================
``smpN_``                  400 ps each way          ``clk``
``rpt_``                   550 ps each way          ``clk``
APB and ``irq``            2.25 ns each way         ``pclk``
=========================  =======================  ======================================

Inside the block, the top is timed with the Liberty model and LEF of the
partition. Its clock tree reaches the ``clk`` pin of each partition early by
the insertion delay of the partition, taken from that model. Flat timing with
the netlists and SPEF of both levels in one timing run checks the partition
boundary budgets at each corner.

8 Scan
======

The block has 18 mux-D scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``,
shifted with ``scan_en`` high at 100 MHz. Chains 0 to 15 are the partitions'
(chain c of partition p on index 4p + c), chain 16 holds the ``clk`` flops of
the top and chain 17 its ``pclk`` flops. Each stage of a chain inverts, so a
bit shifted through a chain of odd length leaves inverted. The chain lengths
follow from the final netlist. Clock gates are open during shift, and the reset
synchronizers are not on any chain.

9 Revisions
===========

Revisions A and B share the outline, the pins and the placement of the
partitions, so the chip can take either set of views without a change to its
floorplan. The ID register reads the revision in bits 7:0 (0x0A or 0x0B).
