.. ----------------------------------------------------------------------------
.. 112-partition-boundary.rst  Partition inputs within two cells, a reset register per partition
.. ----------------------------------------------------------------------------

112 Partition boundary
======================

The specification lets a partition input pass at most two cells before its
first register, and gives the top 450 ps from a partition's mean clock
arrival to bring an input to the partition's pin. Flat timing of run 106
showed both broken, and ``make check-flat-timing`` only noted it. It now
fails on either (``cells/in`` and ``budget/in``, ``budget/out``), and its
fault twin puts three inverters behind ``cfg_arm`` in a copy of the
partition netlist, where it must fail::

    FLAT FAIL cells/in: 1 of 129 partition inputs pass more than 2 cells before a register: cfg_arm 5

Cause
-----

Logic cells (buffers not counted) from each input to its first register,
in the routed partition of run 008 and of run 009:

==============  =============================================  =======  =======
Input           Cells in run 008                               Run 008  Run 009
==============  =============================================  =======  =======
``thr_ready``   NAND2, OR3, OR2, OR3, OR2, AND4, OA21          7        2
``rpt_tready``  OR2, AO21, NAND2, AND4                         4        2
``in_tvalid``   AND2, INV, AND4, INV                           4        2
``cfg_abort``   INV, AND3, AO21                                3        1
==============  =============================================  =======  =======

The RTL already meant ``thr_ready`` and ``rpt_tready`` to steer only the last
multiplexer in front of their registers, but logic mapping folded the select
into the logic of both outcomes. ``rst_n`` reached the far partition 702 ps
after its mean clock arrival at the slow corner, because one top register
drove the reset pins of all four partitions across the 328 um top.

Fix
---

Commit 84f0b4b. ``thr_ready`` and ``rpt_tready`` drive only the select of
``occ_select``, a two-way select that synthesis keeps whole; ``in_tvalid``
drives only the last gate; ``cfg_abort`` is registered at the pin, which
moves the fall of ``in_tready`` after an abort from cycle a + 1 to a + 2,
within the interface's bound. Each partition's ``rst_n`` comes from a top
reset register of its own (``top_reset_stage``, kept whole, since Yosys
merged four kept registers on one input). The change added 601 cells to the
partition, mostly the report stage's 179-bit select. Benches, coverage,
mutants and the four-state check passed on it; coverage lost nothing but
its totals (the top's branch figure reads 96.1% of fewer branches).
