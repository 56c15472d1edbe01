=================================================================
Run r14: release run of release 1.1 from a clean checkout, PASS
=================================================================

.. r14_release.rst : make signoff in a fresh clone, base, both ECOs and ECO 1 in metal only

A fresh clone of commit 491fe3d, with an empty ``build/`` and the limits'
folder beside it, ran ``make signoff THREADS=8`` from 00:38 to 03:42 UTC
(183 minutes, exit 0), then ``make eco1-metal-equiv THREADS=8`` (42 s, exit
0). In one command it synthesised the frozen RTL, laid out the base to GDS,
built ECO 1, ECO 2 and ECO 1 in metal only from copies of the routed base,
each to GDS, and ran each configuration's whole sign-off with ``--release``
and the project's own checks, one sign-off at a time.

Verdicts
========

The last lines of the four whole sign-offs:

::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco1-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the metal-only run (``build/eco1-metal/signoff``):

::

   PASS  frozen       6 of 6 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 489 s
   PASS  rtl          6 of 6 items passed, 747 s
   PASS  slack        36 of 36 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

The record check passed in all four: 19, 21, 19 and 21 items against the
rows of runs r08 (``rfe``), r10 (``rfe-eco1``, ``rfe-eco2``) and r13
(``rfe-eco1-metal``) in ``runs/signoff.csv``.

Own checks of the metal-only layout, in the same make:

::

   check_frozen_macros: clean in build/eco1-metal/layout/final.def
   6 passed, 0 failed
   chains hold 11426 flops, all 11426 scan flops of the netlist
   chain 0: 1428 flops, as listed
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   BENCH PASS

``make eco1-metal-equiv``:

::

   rename_instances: 16 cells of .../build/eco1-metal/equiv/in/net.v renamed
   equivalence check of the final netlist: EQUIVALENT, exit 0

Figures
=======

The figures of ``rfe-eco1-metal`` equal those of run r13: setup slack
+31.9 ps at SS, hold +4.4 ps at FF and +27.4 ps (func) and +15.6 ps (shift)
at SS, 0 cells added, removed, resized or moved, 125 nets rerouted, 56,297
placed cells, static drop 1.18% (8.2 mV), 149.1 mW in the workload at TT,
clock skew 47.4 ps, port skew 25.7 ps, 0 router and drc violations.

Rebuild
=======

- Synthesised netlists, routed databases, final DEFs and final netlists of
  the base, ECO 1 and ECO 2 are byte for byte those of run r12, and the
  metal-only revision's those of run r13.
- The GDS files differ from the earlier runs' only in the dates of their
  library and cell records: with those dates zeroed, the base's and the
  metal-only revision's GDS equal r12's and r13's.
- CI (``.ci/run`` in a second fresh clone of 491fe3d, with an empty HOME)
  passed in 18 minutes, side by side with this run.
