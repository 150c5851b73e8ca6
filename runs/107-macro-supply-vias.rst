.. ----------------------------------------------------------------------------
.. 107-macro-supply-vias.rst  M4.W.3 markers traced to the macro supply vias
.. ----------------------------------------------------------------------------

107 Macro supply vias
=====================

Run 106's sign-off DRC reported 632 markers of M4.W.3 (M4 vertical width an
even multiple of the minimum) in two clusters of the top cell: 224 over
``u_occ1``'s accumulator bank 1 and 408 over ``u_occ3``'s peak buffer. The
pending row had placed them at the east edge of ``u_occ3`` where top M4 met
the partition's M4, which was wrong.

Cause
-----

The markers are the M4 plates of the V4 arrays that pdngen puts on the
macros' M4 supply bars (``add_pdn_connect -layers {M4 M5}`` in the
partition's and the top's macro grids). pdngen makes each plate as tall as
the bar, 216 nm x 96 nm, and 96 nm is four times the 24 nm M4 width. The
macros are streamed as outlines only, so each plate stands alone in the
GDS::

    via cell VIA_via4_5_216_96_2_1_250_58, layer 40/0 (M4), box (-0.108,-0.048; 0.108,0.048)
    DEF: VIARULE M5_M4widePWR0p864 ... ENCLOSURE 0 7 0 0 ROWCOL 2 1

No top wire or pin touches them: between y = 135 and 140 um the only shapes
of ``u_occ3`` there are its M6 supply pins, and the abstract obstructs M1 to
M6 over the partition. The partition alone shows no marker in its own
sign-off run only because the deck's sampled windows miss its macros. The
deck's M4.W.3 rule on the whole partition GDS gives 7,776 markers (3,888
vias), and on the whole top GDS 32,460 (7,776 in each partition and 1,356
over the top's own three memories).

Fix
---

After the level's grid, ``flow/scripts/pdn.tcl`` rewrites every generated
via whose bottom layer is M4 and whose M4 plate is an even multiple of the
M4 width: one cut row, with 24 nm of M4 above and below the cut, so that the
plate is 72 nm (three widths) and stays inside the 96 nm bar. Each macro
crossing then has one V4 cut instead of two.

The fix was tried on copies of both final databases of run 106, streamed
with the unchanged ``gds.py``. The deck's V3, M4, V4 and M5 rules on the
whole layouts gave the counts below. No other count of those rules changed.

=====================  ================  ===============  ==========  =========
Rule                   Partition before  Partition after  Top before  Top after
=====================  ================  ===============  ==========  =========
M4.W.3                 7,776             0                32,460      0
V4.M4.EN.1, V4.AUX.1   0                 0                0           0
=====================  ================  ===============  ==========  =========

The top and the partition share the via cell's name, and the merge lets the
partition's copy win, so both levels must be rebuilt from the grid stage
together. The drop through the macro crossings rises with one cut where two
were; the rebuilt levels' sign-off runs give the drop.
