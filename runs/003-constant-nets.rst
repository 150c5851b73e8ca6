.. ----------------------------------------------------------------------------
.. 003-constant-nets.rst  Constant nets across kept hierarchy
.. ----------------------------------------------------------------------------

003 Constant nets of the carry-save trees
=========================================

With the scan enable buffered, the slew report showed a second group of
violations inside the input stage's carry-save trees.

::

    u_input/g_lane[1].u_tree/_2169_/A     320.00 1915.38 -1595.38 (VIOLATED)

The failing net carried a constant into more than 60 pins of one tree, with
both inputs of several XNOR and majority gates on it. Two things caused it.
Synthesis kept every ``occ_*`` module as its own hierarchy, including each
instance of ``occ_carry_save``, so the constants at the tree's ports never
propagated into it. And logic mapping leaves a single tie cell in a module,
so the whole net hung on one tie output, which repair does not buffer.

Two fixes followed. Only the seven units keep their hierarchy, and shared
blocks such as the carry-save trees and the framer are flattened into them.
The floorplan stage runs repair_tie_fanout, which gives each constant input
its own tie cell.

==================================== ========== ============
Figure                               Before     After
==================================== ========== ============
Worst slew in the input stage, ps    1,915      within limit
Functional WNS, ps                   +108.0     +118.9
Standard cells at the floorplan, um2 4,433      4,390
Starting utilization, %              50.0       49.5
Scan flops                           4,042      3,976
==================================== ========== ============

The RTL changed between these runs as well (3,976 flops against 4,042), so
the area figures mix both effects.
