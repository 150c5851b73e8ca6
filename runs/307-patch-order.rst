.. ----------------------------------------------------------------------------
.. 307-patch-order.rst  Release 1.1 patch stage: order of the dead-gate sweep
.. ----------------------------------------------------------------------------

307 Order of the patch stage's dead-gate sweep
==============================================

Run 306 repeated release 1.1 exactly at three of its four levels. Partition
A's final DEF differed from run 305's in four nets outside the change, and
both partitions' lists of removed cells came out in another order. The
patch stage (``flow/scripts/eco_patch.tcl``) visited the dead-gate
candidates in ``lsort -unique`` order of their object handles, which are
memory addresses. Run 307 tests that order on partition A of revision A,
with release 1.0 rebuilt from commit 0f75ed4 on another machine.

Test
----

The patch stage ran by hand, with the level's settings from make and a
build folder of its own each time, on the same release 1.0 database and
release 1.1 netlist: three times with the script of commit 0f75ed4 (handle
order) and three times with the script that visits the candidates by name.
The third run of each had its heap laid out differently by glibc's
``MALLOC_TOP_PAD_=268435456`` and ``MALLOC_MMAP_THRESHOLD_=33554432``.

=====================  ===================================  ================================
Run                    Handle order (0f75ed4)               By name
=====================  ===================================  ================================
1                      ``89fa7029...``                      ``aadeb011...``
2                      ``89fa7029...``                      ``aadeb011...``
3, other heap layout   ``b4244054...``                      ``aadeb011...``
=====================  ===================================  ================================

The table gives the MD5 sum of ``7_1_eco_patch.odb``. Every run added the
same 57 cells in the same order, removed the same 42 cells and wrote the
same list of 124 nets to route. With the handle order the 42 cells were
removed in another order once the heap moved (``u_report/u_data/_242_`` and
``_240_`` first in run 1, seventh and eighth in run 3), and the database
came out different. The database reuses a destroyed object's slot for the
next object made, so the removal order fixes the ids of the nets and cells
that the repair adds later, and the router takes nets in id order. By name
the database is the same in all three runs, and the same as that of the
``make`` stage of the new commit.

The route stage was not run on the two handle-order databases, so that the
different databases give a different route is inferred from run 305 and
run 306, not shown here. Two builds of release 1.2 are to compare the final
DEFs of all four levels.

Fix
---

The sweep keys its candidates by name and visits them in ``lsort`` order of
the names. Release 1.1's patch stage output changes with it: the cells and
nets are the same, and their ids and the removal order differ from run 306's.
