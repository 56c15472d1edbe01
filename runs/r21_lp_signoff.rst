====================================================
Run r21: second attempt of the low-power revision
====================================================

.. r21_lp_signoff.rst : rfe-lp with the tree's BUFx4 trunk nodes swapped, SIGNOFF PASS

The placement of run r19 was taken through the tree, routing and finish
stages with the flow of commit d8e1737, which swaps the inner tree nodes
that the builder made BUFx4 for BUFx12 in place (``trunk_buffer`` in
``flow/rfe_lp.tcl``), each stage by the command line of ``lp/rfe_lp.mk``
with 8 threads. The layout was judged by a whole sign-off with
``--record`` (``signoff run signoff/rfe_lp.toml -j 11 --record``) on
2026-12-22, which gave SIGNOFF PASS and wrote the revision's row of
``runs/signoff.csv``.

.. image:: images/r21_lp_final.png
   :width: 480
   :alt: Final layout of rfe-lp

1. Cause and fix
================

Run r20 failed sign-off's port register check at SS: 129 of 637 port
registers lay more than 47.15 ps (5% of the period) after the flops' mean,
the farthest 52.8 ps. Their branch ran through a level-3 node that the tree
builder had made a BUFx4; once the tree was evened out, it drove 14
branches and took 82 ps at SS. Four such nodes were found and swapped in
place for BUFx12, so that the tree kept its shape. Two other trials were
made on the same placement and dropped: a tree built without BUFx4 in the
buffer list (the builder then made another tree, port registers 44 to
49 ps late after the tree), and moving the late port registers' leaves or
the registers themselves one stage up (the added load made the rest of
their branches later, and the skew rose to 162 ps at SS).

2. Results
==========

The results are given against the base's and the first attempt's in the
table below (sign-off's figures).

=================================== ============== ============== ==============
Figure                              base (r12)     r20            r21
=================================== ============== ============== ==============
setup slack, func, SS               +31.9 ps       +28.4 ps       +60.3 ps
hold slack, func and shift, FF      +4.4 ps        +3.5 ps        +4.2 ps
port hold margin kept, both modes   none           10 ps          10 ps
port skew, func, SS                 25.6 ps        52.8 ps (fail) 39.3 ps
clock insertion, SS                 394.8 ps       386.5 ps       386.9 ps
clock skew, SS                      47.2 ps        93.0 ps        87.6 ps
power, workload, TT                 149.2 mW       109.1 mW       109.1 mW
static drop, TT                     1.18%          0.98%          0.98% (6.9 mV)
placed cells                        56,297         58,421         57,487
utilisation                         48.0%          48.4%          48.3%
router violations, DRC, LVS         0, pass, pass  0, pass, pass  0, pass, pass
=================================== ============== ============== ==============

The further figures, the tree's gates and the own checks follow in the
record of the release run.
