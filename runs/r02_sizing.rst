=====================================
Run r02: sizing parameter (DR-11)
=====================================

.. r02_sizing.rst : both RFE_READS values through tree and hold repair

Both values of ``RFE_READS`` were synthesised from RTL commit 990588f and
taken through floorplan, placement, clock tree and hold repair in ``func``
and ``shift`` at SS and FF, with the layout stages of commit 556c067. The
value whose placed count lies nearer 50,000 cells is kept.

The counts are given in the table below (standard cells, without taps, fill
or macros; slack estimated after the tree).

========== ========== ======== ========== =========== ========== ========== =======
RFE_READS  synthesis  placed   tree       hold repair hold cells setup SS   hold FF
========== ========== ======== ========== =========== ========== ========== =======
4          50,341     57,738   58,436     59,386      788        +30 ps     +10 ps
3          46,607     53,801   54,640     55,631      958        +6 ps      +10 ps
========== ========== ======== ========== =========== ========== ========== =======

Decision: ``RFE_READS`` = 3 (55,631 cells, 5,631 from 50,000, against
9,386 at 4). The bench gives the same figures at both values (23, 46 and 12).

Hold cells
==========

The first tree run placed 2,215 hold buffers on scan SI pins, since chains
stitched by location crossed clock leaves. Reordering the chains by clock
leaf after the tree removed them. Mending only the ends that miss the hold
margin, rather than padding every end near it, removed 1,308 more.
