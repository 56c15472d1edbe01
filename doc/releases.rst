================================
Reference fetch engine: releases
================================

.. releases.rst : releases of the engine, their commits and runs

The engine is released as a set of configurations of one block on one
outline and one set of pins. A release is a commit from which ``make
signoff``, run in a fresh clone with an empty ``build/``, rebuilds every
configuration to GDS and gives SIGNOFF PASS for each with the release bars
(``--release``). Under the release bars no open item may stand, and the main
figures must lie within 2% of ``runs/signoff.csv``. The releases are given
in the table below.

======= ======== ======================================== ======= ==============
Release Commit   Configurations                           Run     Time, threads
======= ======== ======================================== ======= ==============
1.0     abebae9  ``rfe``, ``rfe-eco1``, ``rfe-eco2``      r12     154 min, 8
1.1     491fe3d  those of 1.0 and ``rfe-eco1-metal``      r14     183 min, 8
1.2     996b066  those of 1.1 and ``rfe-1200``            r17     123 min, 8
1.3     9a4f272  those of 1.2 and ``rfe-lp``              r29     233 min, 8
1.4     9a4f272  those of 1.3 and ``rfe-compact``         r29     233 min, 8
======= ======== ======================================== ======= ==============

The runs are listed in the run table (``runs/README.rst``), and each has its
record beside it.

1. Release 1.0
==============

Release 1.0 is commit abebae9. It holds the base ``rfe`` and the two
functional ECOs, ``rfe-eco1`` (fill priority, specification section 13) and
``rfe-eco2`` (missing descriptor, section 14), each made on a copy of the
routed base. The RTL was frozen at commit 8dd4b0b with ``RFE_READS`` = 3.
One change came after the freeze, for the static drop of run r05: clock
gates on the tag macros (commit a2f727b, review finding R3).

The release run r12 (``runs/r12_release.rst``) ran ``make signoff
THREADS=8`` in a fresh clone with an empty ``build/``. It rebuilt the base
and both ECOs to GDS and judged each with ``signoff run ... --release``, one
after the other. All three gave SIGNOFF PASS with the release bars: ``rfe``
with 29 checks, ``rfe-eco1`` and ``rfe-eco2`` with 30 each. The project's
own checks passed on all three layouts, and no pending item stood.

The layouts of r12 are byte for byte those that runs r08 (base, layout of
commit e5f1317) and r10 (ECOs) signed off, and every figure that
``runs/signoff.csv`` records lies within the record check's 2% of r12's.
The figures of these configurations in the README are r12's.

The state of the release is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - Run
     - State
   * - specification, interface, review table, model check
     - \-
     - written; every review finding has its test, with its state in the
       review table
   * - base design
     - r08, r12
     - SIGNOFF PASS, first in r08, with the release bars in r12
   * - ECO 1, ECO 2
     - r10, r12
     - SIGNOFF PASS each on the routed base, first in r10, with the release
       bars in r12
   * - bench (12 runs), coverage, mutants
     - r12
     - pass in sign-off; the unit benches pass
   * - gate-level runs, equivalence, ``rtl``
     - r12
     - pass on the synthesised and the final netlist
   * - chain flush, four-state reset check, layout checks
     - r12
     - pass on the final netlist and DEF of each configuration
   * - protocol models (``make model``)
     - \-
     - pass; the ECO 1 case between two slots is not reached at the model's
       size
   * - rebuild from a clean checkout
     - r11, r12
     - base, ECO 1 and ECO 2 rebuilt from an empty ``build/`` twice: DEF,
       netlists and routed databases byte for byte those that r08 and r10
       signed off
   * - hand-off views
     - r12
     - ``make views`` in a fresh clone of abebae9 wrote the views of the base
       and both ECOs in 23 minutes on 4 threads (build outputs, not
       committed)
   * - CI
     - r12
     - ``.ci/run`` in a fresh clone with an empty HOME passed in 17 minutes
       at commit 01effee, and in 16 minutes at f80a722

2. Release 1.1
==============

Release 1.1 is commit 491fe3d. It adds ECO 1 made in metal only
(``rfe-eco1-metal``, specification section 15), on the spare cells of the
release 1.0 base and with no cell added, removed, moved or resized (run r13,
``runs/r13_eco1_metal.rst``). It serves an approval of ECO 1 that comes
after the base layers are fixed.

The release run r14 (``runs/r14_release.rst``) ran ``make signoff
THREADS=8`` in a fresh clone with an empty ``build/``, in 183 minutes. It
gave SIGNOFF PASS with the release bars for ``rfe`` (29 checks),
``rfe-eco1``, ``rfe-eco2`` and ``rfe-eco1-metal`` (30 each), and the own
checks passed on all four layouts. The base's, ECO 1's and ECO 2's
databases, DEFs and netlists are byte for byte those of release 1.0, so
their figures stay those of r12, which r14 repeats.

The state of the items that the release adds is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - Run
     - State
   * - ECO 1 in metal only
     - r13, r14
     - SIGNOFF PASS, first in r13, with the release bars in r14; 0 cells
       added, removed, resized or moved; 68 spare gates and 16 spare flops
       used; equivalence check EQUIVALENT
   * - CI
     - r14
     - pass in 18 minutes at 491fe3d and at 9b3875e

3. Release 1.2
==============

Release 1.2 is commit 996b066. It adds the speed grade ``rfe-1200`` at
833 ps (specification section 16), with the base's RTL, bench, macros,
outline and pins. Its placement trial (run r15,
``runs/r15_grade_trial.rst``) met setup at sign-off with the base's flow
unchanged and missed hold at the ports. The fix, in which the port budgets
are read again on extracted wires and 10 ps of hold is kept at every port,
gave SIGNOFF PASS at the first attempt (run r16,
``runs/r16_grade_signoff.rst``).

The release run r17 (``runs/r17_release.rst``) ran ``make signoff THREADS=8
SIGNOFF_THREADS=12`` in a fresh clone of 996b066 with an empty ``build/``,
in 123 minutes. It gave SIGNOFF PASS with the release bars for ``rfe`` (29
checks), ``rfe-eco1``, ``rfe-eco2``, ``rfe-eco1-metal`` and ``rfe-1200`` (30
each), and the own checks passed on all five layouts. The figures of the
released configurations stay those of r12 and r14, and the grade's those of
r16. r17 ran on a different machine from r14, so its files were compared
with r14's by sign-off's figures and not byte for byte. Their sums are kept
in ``runs/r17_release.sha256`` for the next rebuild.

The state of the items that the release adds is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - Run
     - State
   * - speed grade ``rfe-1200``
     - r15, r16, r17
     - placement trial in r15; SIGNOFF PASS at 833 ps with ``--record`` in
       r16 and with the release bars in r17; pending list empty
   * - hand-off views
     - r17
     - ``make views`` in the release clone of 996b066 wrote the views of all
       five configurations in 2 minutes on 8 threads, and the grade's 706
       LEF pins equal the base's
   * - CI
     - r16, r17
     - ``.ci/run`` in a fresh clone of 996b066 with an empty HOME passed in
       11 minutes on 4 threads, side by side with r17; it took 23 minutes at
       dc29eca on the machine of run r16

At this release ``eco/eco.mk`` gave the ECO stage's netlist as a
target-specific variable, which make passes on to prerequisites. Had the
base's stages been out of date, a make of an ECO alone would have laid out
the base from the ECO's netlist. ``make signoff`` builds the base first, so
the release runs were not affected, and the grade's rules already marked
their netlist private. Commit e5c6986, after the release, marks the ECO's
netlist private to its own stages.

4. Release 1.3
==============

Release 1.3 adds the low-power revision ``rfe-lp`` (specification section
17), in which each data bank's two macros take their clock through one gate
whose enable is a superset of the bank's ``ce`` made from registers. The
enable was judged by the workload's clock edges before any layout (run r18:
1.00 times the edges with ``ce`` high), the placement by a trial (r19,
+60.6 ps at SS), and the layout by two attempts at sign-off: r20 failed the
port register check at SS by 5.6 ps, and r21, with the tree's BUFx4 inner
nodes swapped for BUFx12, gave SIGNOFF PASS with ``--record`` at 109.1 mW
in the workload at TT against the goal of 125 mW.

The release run r22 (``runs/r22_release.rst``) of commit 74bdf81 rebuilt
all six configurations from a fresh clone. The released configurations'
netlists, databases and DEFs equal run r17's byte for byte, and the
revision's equal run r21's. The revision's whole sign-off with the release
bars passed, and ``make views`` wrote the views of all six, with the
revision's 706 LEF pins equal to the base's. The revision's own proof of
its final netlist failed in r22 on a fault of the make rule, fixed in
commit f816161, after which the same netlist proved EQUIVALENT. The whole
``make signoff`` of r22 had not ended when the release's documents were
committed.

The close-out of release 1.3 made the ECO patches apply exactly, ran the
release run's sign-offs two side by side and CI's steps side by side, and
added the worst paths of run r21 and the cause of the revision's clock
skew (run r23). Its release run r24 (``runs/r24_release.rst``) of commit
c4b5fa4 rebuilt all six configurations from a fresh clone in 3 h 12 min,
with the released files equal to run r17's and the revision's to run
r21's byte for byte. Five whole sign-offs and every own check passed;
``rfe-eco1``'s sign-off was ended by the out-of-memory killer while another
layout ran on the machine, so the run ended with exit 2. Release 1.3 was
released with release 1.4 at commit 9a4f272, whose release run r29
(``runs/r29_release.rst``) ended with exit 0 and SIGNOFF PASS with the
release bars for all seven configurations.

At this release the README was cut to the design, one picture, one table
of targets and the state (finding 1 of the review of release 1.2), and the
ECO rules' netlist was made private to the ECO's stages (finding 2,
commit e5c6986), which r22's file sums show to leave the released files
unchanged.

5. Release 1.4
==============

Release 1.4 adds the compact derivative ``rfe-compact`` (specification
section 18): the base's netlist in a die of 219.24 x 205.2 um, 44,988 um2
against the base's 52,634 um2, with the base's ports and the order of its
pins on each edge. Its floorplan shrinks the west strip to 6 um and keeps
the bank pairs and the tag cluster as in the base. Its placement judges
routes against the router's held-back capacity (run r25), and its tree
takes the macro clocks as sinks, the cause of the base's skew found in run
r23, with a BUFx16f root and trunk. The routed layout passed sign-off's
timing, clock, electrical, layout and frozen groups (run r26). Its first
whole sign-off with ``--record`` (run r27) passed 28 checks and failed the
static drop on VDD at two tag macros (11.62%), whose column got no M6 to
M7 via. With its M7 straps 48 tracks east of the base's, every tag macro
takes M6 to M7 vias of both supplies, and the second whole sign-off with
``--record`` gave SIGNOFF PASS with 29 checks (run r28). A scan chain
reorder that lost a chain at a CKINVDC cell was fixed on the way (run
r28).

Release 1.4 is released at commit 9a4f272. Its release run r29
(``runs/r29_release.rst``) ran ``make signoff`` in a fresh clone with an
empty ``build/`` and nothing else on the machine, 3 h 53 min, exit 0:
SIGNOFF PASS with the release bars for ``rfe``, ``rfe-eco1``,
``rfe-eco2``, ``rfe-eco1-metal``, ``rfe-1200``, ``rfe-lp`` and
``rfe-compact``, every own check passing, the released files equal to run
r17's sums, the revision's to run r21's and the derivative's to run
r28's.

At this release the shared layout scripts gained settings for a
derivative's outline, pins, placement and tree, each off or equal to the
base's values by default; the base, the ECOs, the grade and the revision
rebuilt with them byte for byte (sums of runs r17 and r21, release run
r29).

6. After release 1.4
====================

The tracker mend (commit e8b01d7) makes a column of a lookup held in stage
C whose fill completes during the hold a hit in the fill's way, where it
used to miss its tile again (back end, section 2.3). Releases 1.3 and 1.4
carry that fault. All seven configurations were laid out again with the
mend, the grade with the derivative's tree settings, and each was signed
off with ``--record`` in run r30 (``runs/r30_tracker_mend.rst``) at commit
90507a6. The release run r31 (``runs/r31_release_check.rst``) of commit
a64e18d rebuilt every layout byte for byte but for the GDS dates and gave
SIGNOFF PASS with the release bars for six configurations, with every own
check passing; it ended with exit 2, since the out-of-memory killer ended
the grade's sign-off. Run again alone, that sign-off passed with the
release bars. No release has been declared of the mend.
