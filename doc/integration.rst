.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

========================================
Shandong-PRACH chip integration notes
========================================

1 The block
===========

``prach_top`` is handed over as one hard block that contains the four
``prach_occ`` partitions, placed as ``u_occ0`` to ``u_occ3`` from west to
east. The chip places the block with its south edge toward the FFT engine and
its east edge toward the L1 controller, as the pin sides assume. The outlines
below were fixed at RTL freeze and hold for both revisions.

=============  ==========================  ==========================  ====================================
Level          Die                         Core                        Origin of the core inside the die
=============  ==========================  ==========================  ====================================
``prach_top``  327.942 um x 173.880 um     326.214 um x 171.720 um     0.864 um, 1.080 um
``prach_occ``  64.800 um x 127.440 um      63.072 um x 125.280 um      0.864 um, 1.080 um
=============  ==========================  ==========================  ====================================

Revisions A and B share the outline, the pins and the placement of the
partitions, so the chip can take either set of views without a change to its
floorplan. Both revisions are routed at both levels by ``make signoff``.
Release 1.3 rests on run 313, one build of commit 8aa9f2d from an empty
folder, and ``signoff run --release`` passed on all four configurations of
that build. Revision B's partition misses one of the project's own
targets, its starting utilization. Section 13 gives the releases and their verdicts, and the
repository's README the open items. Ports and registers are given in the
interface specification, and the floorplan in the specification, section 7.

2 Hand-off views
================

``make handoff VARIANT=a`` gathers the hand-off set of revision A in
``build/handoff/a/``, and ``VARIANT=b`` that of revision B in
``build/handoff/b/``. The target first brings both levels to GDS and writes
their views, one corner a session, and it fails if any file of the set is
missing. The set holds the files below for each level, where LEVEL is
``prach_top`` or ``prach_occ``. The partition's views are included because
flat timing across the hierarchy needs them.

==============  ==========================================  ==============================================================
View            Files                                       Content
==============  ==========================================  ==============================================================
GDS             ``LEVEL.gds``                               Layout. The top's stream has the partitions merged in
LEF             ``LEVEL.lef``                               Abstract with pins, obstructions and supply pins
Liberty         ``LEVEL_slow.lib``, ``_typical``,           Timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
                ``_fast``
Clock arrival   ``LEVEL_slow.latency``, ``_typical``,       Mean clock arrival at the level's registers in each corner (ps)
                ``_fast``
Netlist         ``LEVEL.v``                                 Final netlist with scan chains, hierarchical at the partitions
SPEF            ``LEVEL_slow.spef``, ``_typical``,          Extracted parasitics, one file for each corner
                ``_fast``
Pins            ``LEVEL_pins.txt``, ``LEVEL_pins.def``      Pin table (side, layer, centre, width and height in um) and the PINS section of the final DEF
SDC             ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     Resolved constraints of each mode
Spare map       ``LEVEL_spares.txt``                        Each spare cell's instance, cell and origin in um (section 14)
README          ``README.rst``                              File list, source commit and the estimates below
==============  ==========================================  ==============================================================

The kit has one set of extraction rules, which serves every corner, so the
three SPEF files of a level hold the same extraction. The hand-off step
checks that they are the same file.

The project's SDC files compute the port budgets from the layout with a
helper of the build machine. The hand-off SDC is therefore written from the
final database, with the libraries and parasitics loaded and the project SDC
read, and holds only resolved constraints. It sources no file and names no
path of the build machine, which the hand-off step checks. Times are in ps
and capacitances in fF, as its ``set_units`` line states.

The SRAM macros (``fakeram7_64x28``, ``fakeram_32x46`` and
``fakeregfile_128x64``) have a Liberty view at the typical corner only,
which serves all three corners. Every figure of timing or power that
involves them is an estimate. In the set that is any arc of a Liberty model
whose path passes through a macro or ends at one, and the power figures of
section 7 are estimates for the same reason. The SDC derates the macros'
arcs by 10% instead of 5% to cover them.

3 Pins
======

The pins of each level, with the side, the layer, the centre and the size of
each shape, are listed in ``LEVEL_pins.txt`` of the hand-off set, and the
same shapes are in DEF form in ``LEVEL_pins.def``. The chip takes the place
of every pin from these files. The top's pins of run 106, which runs 111, 113 and 202 keep, are summarized
below.

==================================================  =====  =====  =====  =============  ==============================================
Pins                                                Side   Count  Layer  Shape (um)     Place
==================================================  =====  =====  =====  =============  ==============================================
``smpN_``                                           South  300    M5     0.024 x 0.084  75 pins under partition N
``clk``, ``rst_n``                                  South  2      M5     0.024 x 0.240  Under the channel of ``u_occ1`` and ``u_occ2``
``rpt_``                                            East   69     M4     0.084 x 0.024  North half, y = 91.260 um to 97.788 um
APB, ``irq``, ``pclk``, ``presetn``                 East   84     M4     0.084 x 0.024  South half, y = 2.172 um to 83.196 um
``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``  West   37     M4     0.084 x 0.024  Along the whole edge
==================================================  =====  =====  =====  =============  ==============================================

The north edge has no pin. Signal pins lie on the routing grid, and no
signal pin is on M7 or above. The bits of a bus are not in index order along
an edge (the pin placer orders them), so a bus cannot be assumed to run from
bit 0. The supply pins are given in section 7.

The partition's pins are listed in ``prach_occ_pins.txt`` in the same way.
Its signal pins lie on the south edge (``in_`` and ``clk``) and on the north
edge (``rpt_``, ``thr_``, ``cfg_``, ``sts_``, ``rst_n`` and the scan pins),
and its supply pins are its M6 straps.

4 Clocks
========

The chip provides the clocks below.

=========  ==============  ==============  ===========================================================
Clock      ``func``        ``shift``       Requirement
=========  ==============  ==============  ===========================================================
``clk``    1.000 ns        10.000 ns       Core clock of both levels
``pclk``   5.000 ns        10.000 ns       Asynchronous to ``clk``, with a period of at least two ``clk`` periods
=========  ==============  ==============  ===========================================================

``scan_en`` is 0 in ``func`` and 1 in ``shift``. Setup uncertainty is
30 ps and hold uncertainty 8 ps in both modes. The crossings between the
two clocks are synchronized inside the block and bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns, so the chip needs no
relation between them.

The insertion delay of ``clk`` inside the block, from the port to the
registers, is listed below. The figures are those of the final stage's
clock report of run 313 (revision A), with propagated clocks on the extracted
parasitics. The partition's insertion delay, from its own ``clk`` pin, is
the figure that the top's tree allowed for. The hand-off set gives the mean
arrivals of its own build in ``LEVEL_CORNER.latency``.

========  ======================================  =========  ======================================  =====================
Corner    Top registers, min / mean / max (ps)    Skew (ps)  Partition ``clk`` pins, u_occ0 to 3     Partition insertion
========  ======================================  =========  ======================================  =====================
SS        416.2 / 446.2 / 465.7                   49.4       223.8, 232.9, 234.1, 231.3 ps           234.2 ps
TT        303.4 / 326.7 / 343.0                   39.6       not reported                            175.4 ps
FF        239.3 / 258.4 / 280.4                   41.1       117.4, 114.6, 114.9, 122.1 ps           141.7 ps
========  ======================================  =========  ======================================  =====================

The insertion delay of ``pclk`` is not reported by the final stage, which
reports the ``clk`` tree only.

5 Port budgets
==============

The budgets below are what the block assumes of the chip, and the chip's
paths to and from each port must fit within them. Each applies as the
maximum input or output delay, with a minimum of 0.

=======================================  ========  ================  ================
Ports                                    Clock     ``func``          ``shift``
=======================================  ========  ================  ================
``smpN_``                                ``clk``   400 ps            3,000 ps
``rpt_``                                 ``clk``   550 ps            3,000 ps
APB and ``irq``                          ``pclk``  2,250 ps          3,000 ps
``scan_in[16:0]``, ``scan_out[16:0]``    ``clk``   300 ps            3,000 ps
``scan_in[17]``, ``scan_out[17]``        ``pclk``  1,500 ps          3,000 ps
=======================================  ========  ================  ================

In the hand-off SDC each budget is set against the clock arrival at one
register of the block, named by ``-reference_pin``. The flow picks the
register nearest the mean arrival of its clock at every corner, so a budget
counts from the block's internal clock and not from the clock port. In
``func`` the scan inputs start no path (``set_false_path -from scan_in``),
since the chains carry data only while ``scan_en`` is high.

``rst_n`` and ``presetn`` have a zero input delay on their own clock and a
maximum delay of 1.0 ns that ignores clock latency, with no hold check. The
Liberty model carries the port timing of the block against ``clk`` and
``pclk``.

The partition's ports have a budget of 450 ps each way in ``func`` and
3,000 ps in ``shift``. These concern only flat timing across both levels,
which runs with the netlists and SPEF of the set at each corner.

6 Routing over the block
========================

The chip owns every third M7 track over the whole outline, for the equalizer
buses that pass over the block. M7 runs vertically on a 64 nm pitch from its
first track at x = 0.016 um, so the chip's tracks lie at x = 0.016 um +
k x 0.192 um, 1,708 tracks in all. The layers over the block are shared as
listed below.

=====  ===================================================  ===================================================
Layer  Used by the block                                    Left to the chip
=====  ===================================================  ===================================================
M1-M6  Cells, signals, straps and the partitions            None
M7     Two tracks in three, for signals and minimum-width   Every third track over the whole outline
       straps every 1.92 um
M8     VDD and VSS straps of 0.48 um every 1.28 um          None
M9     VDD and VSS straps of 3.0 um, the supply pins        None
=====  ===================================================  ===================================================

The top's database has no wire, via, strap or pin on the chip's tracks, and
the top's abstract obstructs M7 only in stripes between them, a spacing
clear of each (``make top-check-chip-tracks``, runs 111 and 202). M8 and M9
are obstructed over the whole outline but for the supply pins.

7 Power
=======

The supplies of the block are ``VDD`` and ``VSS``. Their pins are the M9
straps of the top, 3.0 um wide and 171.738 um long, 41 of each rail,
alternating every 4 um from the first ``VSS`` strap centred at x = 1.864 um.
The chip feeds each rail from bump pads of about 16 um square on a 50 um
pitch, connected to the M9 straps, which gives about 18 pads to each rail over
the block. The static IR-drop result assumes this feed, with each pad
modelled as source points on the M9 straps under it. A sparser feed, or a
feed at the block edge only, does not meet the specification's limit.

The limit of 3% per rail is split between the levels as listed below, with
the measured drops.

===============  =======  ====================  ==========================================
Level            Share    VDD / VSS             Source
===============  =======  ====================  ==========================================
``prach_occ``    0.5%     0.23% / 0.22%         Sign-off IR check, run 313 (revision B: 0.23% / 0.22%)
``prach_top``    2.5%     1.84% / 1.15%         Sign-off IR check, run 313, 16 um bumps at 50 um
Both levels      3%       2.07% / 1.36%         ``make check-ir-split``, run 313
===============  =======  ====================  ==========================================

Each partition draws 52.9 mW at 1.0 GHz on the sustained workload at TT,
46.7 mW of it in its macros, and the block with its partitions 234.7 mW
(run 313, revision A). Both are
sign-off's power check with the specification's macro powers, and are
estimates.

8 Resets
========

Both resets are active low and synchronized inside the block. The chip must
follow the rules below.

=============  ===================================================================================
Reset          Rule
=============  ===================================================================================
``rst_n``      May assert and release asynchronously. Held low for at least 5 ``pclk`` and 16 ``clk`` periods (25 ns at the nominal clocks)
``presetn``    May assert and release asynchronously. Held low for at least 4 ``pclk`` periods
Both           Held high during scan shift
=============  ===================================================================================

The threshold table is not reset and keeps its contents through both
resets, so software writes all 64 entries after power-up. What each reset
does at the ports is given in the interface specification, section 9.

9 Scan
======

The block has 18 mux-D scan chains on ``scan_in[17:0]`` and
``scan_out[17:0]``, shifted with ``scan_en`` high at 100 MHz. Chains 0 to 15
are the partitions' (chain c of partition p on index 4p + c), chain 16 holds
the ``clk`` flops of the top and chain 17 its ``pclk`` flops. Each stage of a
chain inverts, so a bit shifted through a chain of odd length leaves
inverted. The chain lengths follow from the final netlist. Clock gates are
open during shift, and the reset synchronizers are not on any chain.

10 Revisions
============

Revision B adds the type-B preamble set without a new register, address or
pin. The differences that software and the chip's tests see are listed
below, for ``SORT_DEPTH`` = 32.

=========================================  ===================================  ==========================================
Item                                       Revision A                           Revision B
=========================================  ===================================  ==========================================
ID register (0x000)                        0x5052_201A                          0x5052_201B
TABLE[s] mask, bits 24:20                  Stored and read back, ignored        Bit k leaves window wk out, set type 2 only
TABLE[s] set type 2, bits 19:18            Reserved, treated as unrestricted    Type B
TABLE[s] d, bits 17:12                     Doppler offset of type A             Doppler offset of types A and B
Window code of a detection word, 43:41     0 in every detection word            0 to 4, the window that gave the peak
Summary word code                          7                                    7
=========================================  ===================================  ==========================================

A table that uses only set types 0, 1 and 3 gives the same detections in
both revisions, and only the window code of type-A detections differs. The
fields and codes are given in the interface specification, section 6.3, and
in the specification, section 10.

11 Release 1.1
==============

Release 1.1 adds saturation flags to the summary word and an overload
interrupt, in both revisions (specification, section 13), with no change of
port, pin or outline. Software and the chip's tests see the changes below,
for ``SORT_DEPTH`` = 32. Releases 1.2 and 1.3 keep them.

=========================================  ===================================  ==========================================
Item                                       Release 1.0                          Release 1.1 and later
=========================================  ===================================  ==========================================
ID register (0x000)                        0x5052_200A (A), 0x5052_200B (B)     0x5052_201A (A), 0x5052_201B (B)
Summary word flags, bits 33:32             0                                    [4] power saturated, [5] energy saturated
IRQ_STATUS bits 11:8                       Read 0                               Overload of partition 3 to 0, write 1 to clear
IRQ_ENABLE bits 11:8                       Read 0                               Enables of the overload bits onto ``irq``
LAST_p bits 13:12                          0                                    Flags [5:4] of the last summary word
=========================================  ===================================  ==========================================

12 Rebuilding the views
=======================

Each view is rebuilt by the targets below. The flow reruns a stage only when
the content of its inputs has changed.

========================================  ==========================================================================
Command                                   Result
========================================  ==========================================================================
``make handoff VARIANT=a``                Revision A's set in ``build/handoff/a/``
``make handoff VARIANT=b``                Revision B's set in ``build/handoff/b/``, after a full layout of both levels
``make revision-b``                       Revision B's RTL and benches only, patched in ``build/revision_b/``
``make occ-gds``, ``make top-gds``        The GDS of one level (add ``VARIANT=b`` for revision B)
``make occ-views``, ``make top-views``    The LEF, Liberty and clock arrival of one level
========================================  ==========================================================================

Every make of variant ``b`` first applies the patches of ``eco/revision_b``
to a fresh copy of the RTL, as ``make revision-b`` does. The views of
releases 1.0 to 1.2 are rebuilt by the same targets at their commits (section
13).

13 Releases
===========

A release is named by its commit, and the repository carries no release
tags. The releases below passed ``signoff run --release`` on all four
configurations, both levels of both revisions, in the run named, and their
hand-off sets were written from that run's build.

=======  =======  ===  ========  ==================================================
Release  Commit   Run  Variants  Change
=======  =======  ===  ========  ==================================================
1.0      841a2a6  114  a, b      Both revisions, both levels
1.1      6c6c38f  306  a11, b11  Saturation flags and overload interrupt (section
                                 11), an ECO on release 1.0's databases
1.2      511a31d  310  a12, b12  Spare cells (section 14), a placement ECO on
                                 release 1.1's databases
1.3      0b992cb  313  a, b      Four mends of the top, both levels laid out anew
=======  =======  ===  ========  ==================================================

Release 1.3 (variants ``a`` and ``b``) mends four faults of the top and lays
both levels out anew, with the logic of release 1.1 and the spare cells of
release 1.2 in them. It keeps the outline, the pins and their order, the
ports and the registers of releases 1.0 to 1.2: the outline and every
signal pin of run 313's final databases, at all four levels, equal release
1.2's floorplans. Its cells, wiring and clock trees are new, so every view
is new. Releases 1.0 to 1.2 are rebuilt by
``make`` at their commits, where their ECO patches, scripts and
configurations (``eco/release_1_1``, ``scripts/release_1_1.sh``, the
``eco_*`` and ``spare_route`` scripts, and ``signoff/*_a11*`` to
``*_b12*``) take part in the build. From release 1.3 on they stay in the
tree outside the build.

Release 1.3 mends four faults of the top that software or the chip can
see:

* a sample port no longer drops the next occasion after a profile 0 that
  ended without ``tlast``, once its partition is armed again;
* an abort between profiles no longer discards the next occasion's profile 0;
* the report stream carries one word a cycle also after back-pressure has
  filled the merger;
* the APB bridge sees the core reset through a synchronizer, so ``rst_n``
  must be held for at least 5 ``pclk`` and 16 ``clk`` periods (section 8),
  and the first transfer after ``rst_n`` rises is served from the fifth
  ``pclk`` edge (interface specification, section 9.2).

Revision B misses its starting utilization in every release, which is the
row of ``signoff/pending`` and the README's open items, so revision B is
not signed off as a whole. The sign-off record of each release, with its
figures, is in ``runs/releases.rst``.

14 Spare cells
==============

Both levels of both revisions carry groups of spare cells (specification,
section 14), so that a later fix can be made in metal only. They came with
release 1.2, and from release 1.3 the flow places them in the global route
stage, fixed in place, after the clock tree and the repair on routed
estimates. They add no port, pin or register that the chip or its software
sees.

Each group holds the cells below and sits on a grid over the level's
standard-cell area. Spare inputs are tied to the group's own tie cells,
register clocks and scan pins included, and spare outputs are open.

========================  ===============================================  ==========================
Level                     Cells of a group                                 Groups
========================  ===============================================  ==========================
``prach_occ``             2 SDFHx1, 2 AO21x1, 2 OA21x2, 2 AND2x2, OR2x2,   One per cell of a 20 um
                          NAND2x1, NOR2x1, 2 INVx1, BUFx2, BUFx4,          grid that holds standard
                          TIELOx1, TIEHIx1 (LVT)                           cells
``prach_top``             SDFHx1, DFFASRHQNx1, AO21x1, OA21x2, INVx1,      One per cell of a 30 um
                          BUFx2, BUFx4, TIELOx1, TIEHIx1 (LVT)             grid that holds standard
                                                                           cells, and a covering
                                                                           group (``x0``, ``x1``,
                                                                           ...) for each cell that
                                                                           those leave beyond 22 um
========================  ===============================================  ==========================

In release 1.3 (run 313) each partition holds 306 spares in 18 groups, top
A 387 in 43 groups and top B 360 in 40 groups. Every standard cell lies
within 15.9 um of a group in the partitions and within 21.1 um at the
tops.

The hand-off set holds a spare map of each level (``prach_occ_spares.txt``,
``prach_top_spares.txt``) with each spare's instance name, cell and origin
in um. A partition's spares lie at the same places in all four partitions,
relative to the partition's origin.

A metal-only fix changes only the signal wiring on M2 to M6 and vias V1 to V5
in a partition, and on M2 to M7 and V1 to V6 at the top, where M7 keeps to
the top's own tracks and the chip's every third track stays free. The base
layers, the cells' own shapes, the fill, the taps and the power grid stay.
A spare's input is freed by cutting its tie wire next to the pin, and the
spare nearest to the logic that it joins is taken first (specification,
section 14.5).

