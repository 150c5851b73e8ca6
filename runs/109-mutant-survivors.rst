.. ----------------------------------------------------------------------------
.. 109-mutant-survivors.rst  Tests for the three surviving mutants
.. ----------------------------------------------------------------------------

109 Mutant survivors
====================

Three mutants survived sign-off's mutant check in runs 008 and 106 (29 of 30
caught at each level). Each got a test or a proof.

Clock gates
-----------

The design's own bench may name nothing inside the design (sign-off's
``bench/inside`` item), and the mutant runs use a flattened netlist, so two
clock-gate benches were added (``tb/occ_gate_tb.sv``, ``tb/top_gate_tb.sv``),
listed as extra benches in the sign-off configurations. A probe bound to the
ICG cell counts rising edges at its output, which exists in the RTL and in
the flattened netlist alike.

* The partition bench checks that every gate passes no edge while idle after
  reset and after the summary word, that the window and detector clocks pass
  no edge while the partition accumulates, that the window clock passes at
  least 512 edges during the window pass, and that every gate passes exactly
  32 edges while ``scan_en`` is high for 32 cycles.
* The top bench checks that all 48 gates of the four partitions are closed
  while idle and pass every edge with ``scan_en`` high.

Both benches were seen to fail on three faulted copies of the RTL: the
window gate's enable stuck at 1, the test enable inverted in the wrapper,
and the test enable inverted at one bank's read gate only.

=============================  ==============  ==============
Mutants caught, all / control  Before          After
=============================  ==============  ==============
``prach_occ``                  29/30, 19/20    30/30, 19/20
``prach_top``                  29/30, 20/20    30/30, 20/20
=============================  ==============  ==============

Extra benches count for coverage and mutants but not for sign-off's release
bars, where the design's own bench alone gives 96.7% at both levels.

Inverted ``current_minus``
--------------------------

The mutant in ``occ_detect`` that inverts the next value of
``current_minus`` cannot be seen at the ports, so it gets a proof rather
than a test.

1. ``current_minus`` reaches the ports only through ``current_last``, and
   only in its term for step 1. That term counts only while
   ``current_valid`` is high, since every other use of ``current_last`` is
   qualified by ``current_valid`` or by ``tag_valid``, which needs it.
2. ``current_valid`` is set only by a consume, which also sets the step to
   0. The step goes from 0 to 1 on the next edge with no consume, so a cycle
   with ``current_valid`` high and step 1 comes exactly two edges after a
   consume edge.
3. Both edges reach the detector's gated clock: a consume needs
   ``running``, and ``running`` holds ``detect_enable`` high until
   ``done``, ``stop`` or reset clear both on one edge. The mutant stores the
   inverse of the right value on every edge, so it is wrong after the
   consume edge and right again after the next, when step 1 reads it.

``scan_en`` only adds edges at other times. The cases already hold type-A
entries with d = 0, 1, 10, 16, 32, 48 and 63, and the mutant survives them
all, as the proof says it must.
