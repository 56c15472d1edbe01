=================================================================
Run r17: release run of release 1.2 from a clean checkout, PASS
=================================================================

.. r17_release.rst : make signoff in a fresh clone, the four released configurations and the 1.2 GHz grade

A fresh clone of commit 996b066, with an empty ``build/`` and the limits'
folder beside it, ran ``make signoff THREADS=8 SIGNOFF_THREADS=12`` from
08:23 to 10:26 UTC (123 minutes, exit 0). Beside it, in the same clone and
before the grade's rules were reached, ``make rfe-1200-synth THREADS=8``
synthesised the grade (08:26, exit 0; its stamps are its own, so the later
make found the netlist up to date). In one command the run synthesised the
frozen RTL, laid out the base to GDS, built ECO 1, ECO 2 and ECO 1 in metal
only from copies of the routed base, laid out the grade ``rfe-1200`` from
its own synthesis with the base's pins, and ran each configuration's whole
sign-off with ``--release`` and the project's own checks, one sign-off at a
time. Then ``make views THREADS=8`` ran in the same clone (section 4).

1. Verdicts
===========

The last lines of the five whole sign-offs:

::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-eco1-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfe-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the grade's run (``build/rfe-1200/signoff``):

::

   PASS  frozen       4 of 4 items passed, 270 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  clocks       10 of 10 items passed, 1156 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The record check passed in all five: 19, 21, 19, 21 and 19 items against
the rows of runs r08 (``rfe``), r10 (``rfe-eco1``, ``rfe-eco2``), r13
(``rfe-eco1-metal``) and r16 (``rfe-1200``) in ``runs/signoff.csv``. The
grade's is the first release comparison with its row; r16 wrote it with
``--record`` and compared nothing.

Own checks of the grade's layout, in the same make:

::

   check_vt: PASS SLVT 0 of 58831 cells, 0.00% (LVT 17227, 29.28%)
   6 passed, 0 failed
   chains hold 11426 flops, all 11426 scan flops of the netlist
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   equivalence check of the final netlist: EQUIVALENT, exit 0

The own checks of the other four layouts passed as well: 6 of 6 layout
checks each (SLVT 0%, LVT 19.6%), chains of 11,426 flops (11,436 in ECO 2),
and the four-state reset check.

2. Figures
==========

Timing is sign-off's, on extracted parasitics with 5% OCV; power is the
workload at TT. Every figure below equals, to the digits that sign-off's
report gives, that of the run in the last column.

============================ =========== =========== =========== =========== ============ ==========
figure                       rfe         rfe-eco1    rfe-eco2    eco1-metal  rfe-1200     equal to
============================ =========== =========== =========== =========== ============ ==========
period, func                 943 ps      943 ps      943 ps      943 ps      833 ps       -
setup slack, func SS         +31.9 ps    +31.9 ps    +31.6 ps    +31.9 ps    +12.5 ps     r12, r14, r16
hold slack, func FF          +4.4 ps     +4.4 ps     +4.4 ps     +4.4 ps     +4.1 ps      r12, r14, r16
hold slack, func SS          +27.4 ps    +26.0 ps    +27.5 ps    +27.4 ps    +23.2 ps     r12, r14, r16
hold slack, shift SS         +15.7 ps    +14.3 ps    +16.1 ps    +15.6 ps    +12.4 ps     r12, r14, r16
placed cells                 56,297      56,319      56,330      56,297      58,831       r12, r14, r16
static drop, worst rail      1.18%       1.18%       1.18%       1.18%       1.33%        r12, r14, r16
power, workload at TT        149.2 mW    149.1 mW    149.2 mW    149.1 mW    169.6 mW     r12, r14, r16
============================ =========== =========== =========== =========== ============ ==========

Further figures of the grade, from ``build/rfe-1200/signoff/report.json``:
setup slack +131.6 ps (TT) and +179.0 ps (FF); hold +13.2 ps (TT); shift
setup +5.03 ns (SS), shift hold +4.1 ps (FF); clock insertion 371.9 ps at SS
and 196.4 ps at FF, skew 50.9 ps, port skew 32.4 ps, clock slew 26.9 ps;
48,707 synthesised cells; 9,280.0 um2 of cells, 48.4% utilisation; 9.3 mV
of static drop; 0 router and drc violations (64,089 stock markers); bench
23, 46 and 12 cycles at 833 ps.

3. Rebuild
==========

- This machine is not the one of runs r14 and r16, and their build folders
  are not on it, so the files were not compared byte for byte with those
  runs. What was compared is every figure of sign-off's report that the
  table above and the record check name: all equal r12's, r14's and r16's.
- ``runs/r17_release.sha256`` holds the SHA-256 sums of the synthesised
  netlists, routed and finished databases, final DEFs and final netlists
  of all five configurations of this run, as ``sha256sum`` wrote them in
  the clone, so that a later rebuild can be compared file by file.
- CI (``.ci/run`` in a second fresh clone of 996b066, with an empty HOME)
  passed in 11 minutes (08:24 to 08:35 UTC, exit 0), side by side with this
  run.

4. Views
========

``make views THREADS=8`` in the same clone (12:29 to 12:31 UTC, exit 0)
wrote the twelve views of each of the five configurations into
``build/views/`` (60 files; build outputs, not committed): GDS, DEF,
netlist, LEF abstract, Liberty and SPEF at SS, TT and FF (one session a
corner) and the SDC of each mode. Its last step compared the grade's LEF
pins with the base's:

::

   lef pins: build/views/rfe-1200/rfe.lef matches build/views/base/rfe.lef (706 pins)

