=====================================================
Run r10: whole sign-off of ECO 1 and ECO 2, both PASS
=====================================================

.. r10_eco_signoff.rst : whole sign-off of the two ECO layouts of run r09

The layouts of run r09 (each ECO's stage on a copy of the routed base of run
r08, then the finish stage) were judged one after the other by
``signoff run signoff/rfe_ecoN.toml -D eco=DIR -j 8 --record`` with its own
``--out``. The configurations include the same locked limits as the base,
name the patched RTL as their design, freeze ports, pins, pin order,
outline and clock tree against the base's final DEF, and set goals on
``cells_added`` (at most 300) and ``cells_moved`` (at most 1,000).

Verdicts
========

::

   SIGNOFF PASS rfe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfe-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run took about 45 minutes (ECO 1 from 15:37, ECO 2 from 16:20, with
other work on the machine). ``runs/signoff.csv`` holds the figures of the
base (r08) and of both ECOs, each under its configuration's name.

Figures
=======

The figures of the three configurations are given in the table below.

=============================== ============= ============= =============
Figure                          base (r08)    ECO 1         ECO 2
=============================== ============= ============= =============
cells added, moved (frozen)     -             38, 0         65, 0
cells removed, nets rerouted    -             16, 112       32, 215
placed cells                    56,297        56,319        56,330
synthesised cells               47,995        48,083        48,105
setup slack, func SS            +31.9 ps      +31.9 ps      +31.6 ps
hold slack, FF                  +4.4 ps       +4.4 ps       +4.4 ps
hold slack, SS (func, shift)    +27.4, +15.7  +26.0, +14.3  +27.5, +16.1
clock skew, port skew (SS)      47.2, 25.6 ps 47.2, 25.6 ps 47.4, 25.7 ps
static drop (worst rail)        1.18%         1.18%         1.18%
power (workload, TT)            149.2 mW      149.1 mW      149.2 mW
router violations, drc          0, 0          0, 0          0, 0
coverage lines, branches        100%, 99.3%   100%, 99.3%   100%, 99.3%
mutants, all and control        100%, 95%     100%, 95%     100%, 95%
bench figures                   23, 46, 12    23, 46, 12    23, 46, 12
ECO figures                     -             fill_wait_max -
                                              4, fill_ready
                                              low at most 4
=============================== ============= ============= =============

The ``frozen`` check allowed 32 clock-tree changes under ECO 1's ``except``
list (the 16 spare flops renamed to the new fill-age registers, which stay
on their clock leaves) and 14 under ECO 2's (its 12 new flops on existing
leaves, 2 of them renamed spare flops). Each list names only new flops and
the spare flops that became them.

Own checks
==========

- Macros against the base, layout checks, chain flush with the chain
  lengths that each stage counted: pass on both layouts (run r09).
- Four-state reset check (``make xcheck`` with the patched RTL files):
  pass for ECO 1 and for ECO 2, 429 cycles, 95 rows and 3 acknowledgements
  after the second reset.

Not run
=======

- The release run, ``make signoff`` from a clean checkout, which rebuilds
  the base and both ECOs and signs off all three in one command, was not
  run: the three sign-offs of runs r08 and r10 ran on layouts built in
  working folders from the same sources.
- The hand-off views (``make views``) of the ECO layouts were not written.
