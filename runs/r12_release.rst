=================================================
Run r12: release run from a clean checkout, PASS
=================================================

.. r12_release.rst : make signoff in a fresh clone, base and both ECOs, release bars

A fresh clone of commit abebae9, with an empty ``build/`` and the limits'
folder beside it, ran ``make signoff THREADS=8`` from 18:35 to 21:10 UTC. In
one command it synthesised the frozen RTL, laid out the base to GDS, ran
the base's whole sign-off and own checks, then built ECO 1 and ECO 2 from
copies of the routed base, each to GDS, and ran each one's whole sign-off
and own checks. Each whole sign-off ran with ``--release`` (the release
bars: no open item may stand, and the main figures must lie within 2% of
``runs/signoff.csv``), one at a time. The make exited with status 0 after
154 minutes.

A first attempt at commit 01effee gave each sign-off ``--release --record``.
Sign-off refuses that pair ("CI and releases compare figures with the
record; write it in a run of your own"), so the base's and ECO 1's runs
ended with SIGNOFF ERROR at once, and the attempt was stopped. Commit
abebae9 passes ``--release`` alone; the record stays as runs r08 and r10
wrote it, and ``make signoff SIGNOFF_FLAGS=--record`` writes it anew.

Verdicts
========

The last lines of the three whole sign-offs:

::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the base run (``build/signoff/rfe``), the last checks to end:

::

   PASS  ir           2 of 2 items passed, 1558 s
   PASS  routing      6 of 6 items passed, 2116 s
   PASS  mutants      2 of 2 items passed, 2194 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  exceptions   3 of 3 items passed, 2452 s
   PASS  sdc          20 of 20 items passed, 2454 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Excerpt of the ECO 1 run (``build/eco1/signoff``):

::

   PASS  frozen       6 of 6 items passed, 505 s
           note: clock_tree: frozen.except allows 32 changes
   PASS  rtl          6 of 6 items passed, 582 s
   PASS  routing      6 of 6 items passed, 2268 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

Excerpt of the ECO 2 run (``build/eco2/signoff``):

::

   PASS  frozen       6 of 6 items passed, 549 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  rtl          6 of 6 items passed, 627 s
   PASS  routing      6 of 6 items passed, 2286 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The ``record`` check compared each run's main figures with the rows that
runs r08 (``rfe``) and r10 (``rfe-eco1``, ``rfe-eco2``) wrote to
``runs/signoff.csv``; all lay within its 2% bar. The base's 29 checks are
r08's 28 and ``record``; each ECO's are r10's 29 and ``record``.

Figures
=======

The figures of the three configurations, from each run's ``report.json``:

=============================== ============= ============= =============
Figure                          base          ECO 1         ECO 2
=============================== ============= ============= =============
verdict (release bars)          PASS, 29      PASS, 30      PASS, 30
cells added, moved (frozen)     -             38, 0         65, 0
placed cells, synthesised cells 56,297;       56,319;       56,330;
                                47,995        48,083        48,105
setup slack, func SS            +31.9 ps      +31.9 ps      +31.6 ps
hold slack, FF (func, shift)    +4.4, +4.4 ps +4.4, +4.4 ps +4.4, +4.4 ps
hold slack, SS (func, shift)    +27.4, +15.7  +26.0, +14.3  +27.5, +16.1
                                ps            ps            ps
clock skew, port skew (SS)      47.2, 25.6 ps 47.2, 25.6 ps 47.4, 25.7 ps
static drop (worst rail)        1.18%         1.18%         1.18%
power (workload, TT)            149.2 mW      149.1 mW      149.2 mW
router violations, drc          0, 0          0, 0          0, 0
coverage lines, branches        100%, 99.3%   100%, 99.3%   100%, 99.3%
mutants, all and control        100%, 95%     100%, 95%     100%, 95%
bench figures                   23, 46, 12    23, 46, 12;   23, 46, 12
                                              fill_wait_max
                                              4
=============================== ============= ============= =============

Power and drop rest on the macros' typical views and the plan's macro
powers, so they are estimates.

Own checks
==========

On each configuration's layout, in the same make:

============================== ============= ============= =============
Check                          base          ECO 1         ECO 2
============================== ============= ============= =============
macros against the base        -             24 unmoved    24 unmoved
layout checks (M7 among them)  6 passed      6 passed      6 passed
shapes on reserved M7 tracks   0 signal,     0 signal,     0 signal,
                               0 of 6,792    0 of 6,792    0 of 6,792
                               supply        supply        supply
chain flush                    11,426 flops  11,426 flops, 11,436 flops,
                               in 8 chains   lengths as    lengths as
                                             the stage     the stage
                                             counted       counted
four-state reset check         pass          pass          pass
============================== ============= ============= =============

Same layouts as signed off before
=================================

The release run's files were compared byte for byte with those that runs
r08 (base) and r09 (ECOs) built: synthesised netlist, routed database,
final DEF and final netlist are the same for the base, ECO 1 and ECO 2.
Each of the 17, 19 and 17 figures that ``runs/signoff.csv`` holds for
``rfe``, ``rfe-eco1`` and ``rfe-eco2`` equals the release run's figure to the
digits that the record keeps.

Hand-off views
==============

A second fresh clone of abebae9 ran ``make views THREADS=4`` (from an empty
``build/``, 23 minutes): it laid out the base and both ECOs, whose final
DEFs equal the ones above byte for byte, and wrote each configuration's
GDS, DEF, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF of each
corner and SDC of each mode. Each corner's Liberty is written in a session
of its own; the clock-to-output of ``row_valid`` at the smallest load and
slew reads 564.1 ps at SS, 382.5 ps at TT and 281.2 ps at FF, so the fast
view carries the fast corner's delays.

CI
==

``.ci/run`` in a fresh clone of 01effee with an empty HOME passed in 17
minutes. The change from 01effee to abebae9 is the default of
``SIGNOFF_FLAGS``, which the CI target does not read.
