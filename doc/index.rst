.. ----------------------------------------------------------------------------
.. index.rst  Shandong-PRACH documents
.. ----------------------------------------------------------------------------

========================
Shandong-PRACH documents
========================

Shandong-PRACH is a non-coherent multi-antenna PRACH detector with an
order-statistic CFAR threshold, built in ASAP7 at 1.0 GHz. Its documents are
listed below.

=================================================  ==================================================================================
Document                                           Content
=================================================  ==================================================================================
`Specification <spec.rst>`_                        Function, throughput, memories, clocks, floorplan, power, timing, revisions, sizing
`Interface specification <interface.rst>`_         Ports, stream formats, registers, port behaviour and resets
`Design review <design_review.rst>`_               Findings of the plan review and of revision B's review, their fixes and covering tests
`Chip integration notes <integration.rst>`_        Hand-off views, pins, power, clocks, resets and scan for the chip
=================================================  ==================================================================================
