==========================================================
Run r13: ECO 1 in metal only on the release 1.0 base, PASS
==========================================================

.. r13_eco1_metal.rst : metal-only ECO 1 on the base's spare cells, stage and whole sign-off

``make eco1-metal THREADS=8`` applied ``eco/eco1_metal.patch`` (a link to
``eco/eco1.patch``) to a copy of the sources, synthesised it (the netlist
is byte for byte ECO 1's of release 1.0), copied the routed base of release
1.0 (the layout that runs r08 and r12 signed off) and ran
``flow/eco1_metal.tcl`` and the finish stage on the copy, in 3 minutes 41
seconds. ``make eco1-metal-signoff THREADS=8 SIGNOFF_FLAGS=--record`` then
ran the whole sign-off of ``signoff/rfe_eco1_metal.toml`` and the project's
own checks, from 23:42 to 00:22 UTC (40 minutes, exit 0). It wrote the
configuration's 19 figures into ``runs/signoff.csv``.

The stage closed at its first attempt. No cell was added, removed, moved or
resized, and the timing needed no repair.

Stage
=====

Lines of ``build/eco1-metal/layout/reports/eco.rpt``:

::

   changed inputs     24
   new registers      16
   registers proven   24 of 24 (claims and ages, by SAT sweeping)
   inputs that differ 0 (random simulation after the edit)
   wires cleared      54 (nets routed again)
   cells_added        0 (limit 0)
   cells_moved        0 (limit 0)
   cells_removed      0
   cells_resized      0
   spares_used        84
   scan_chains        1428 1428 1428 1429 1428 1428 1428 1429 flops (base 1428 1428 1428 1429 1428 1428 1428 1429)
     violations       0
     M7 reservation   kept
   base layers        unchanged (65573 cells, taps included)

The slack at the D pins of the 24 changed registers (extracted, worst
scene) is at least +52.0 ps for setup (claim of bank 5) and +38.2 ps for
hold (``fill_age[1]`` of bank 4). Release 1.0's ECO 1 had +19.1 ps at the
worst age flop, through an added AND3 behind a NOR2.

Spares
======

The spares taken, by function, are given in the table below (distance from
the bank's claim flop, in um).

==================== ============= ====================== ===============
Function             Kind          Islands                Distance
==================== ============= ====================== ===============
fill_age[1:0]        16 flops      0 to 4, 6, 7, 47, 48   0.5 to 8.5
``fill_age[1]`` D    8 AOI22       beside the claims      1.4 to 9.7
claim D              8 AO22        beside the claims      1.5 to 9.6
``no_fill``          8 NAND2       beside the claims      1.4 to 9.5
``fill_age[0]`` D    8 NOR2        beside the claims      1.3 to 8.7
``waiting``          4 NOR2, 2     beside the claims, 43, 2.0 to 37.1
                     AOI22, 2 AO22 49
``old``              2 NOR2, 3     42, 43, 44, 49         32.9 to 70.9
                     AOI22, 3 AO22
inverters            20 INV        beside the claims      1.0 to 9.7
==================== ============= ====================== ===============

Two earlier tries of the allocation stopped the stage before any edit
reached the router, each with a message naming the bank and function. Two
runs before them ended on faults of the script itself (a procedure of
``scripts/scan_reorder.tcl`` not loaded, and a spare's dont_touch set again
before its connections were made).

- Taking each bank's gates in turn, the nearest option first, let NOR2
  functions take AOI22 spares. Bank 7's ``fill_age[1]``, which only an
  AOI22 makes, found none within 20 um. Each function is now built for
  every bank before the next, the single-kind one first, and a later
  option counts as 5 um further away.
- With every early gate inside 60 um, bank 7's ``waiting`` found no NOR2,
  AOI22 or AO22 left. ``old``, fed by the age flops alone and 600 ps early,
  may now take islands up to 80 um away (adding islands 8, 38 and 44),
  and ``waiting`` is built first.

The stage's own guard on the base layers was seen to fail once: a copy of
the stage that moves one tap cell by one site before its reports (run by
hand, not committed) ended with exit 1 and
``Error: 1 cells differ from the base layers``, the report naming
``PHY_EDGE_ROW_615_10_Right_0`` at x = 224424 where the base has 224370.

Sign-off
========

The last lines of the whole sign-off (``build/eco1-metal/signoff``):

::

   PASS  equiv        6 of 6 items passed, 367 s
   PASS  frozen       6 of 6 items passed, 388 s
   PASS  rtl          6 of 6 items passed, 613 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  routing      6 of 6 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2031 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfe-eco1-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against the base and release 1.0's ECO 1 are given in the table
below (sign-off report of each configuration).

============================= ============= ============= ===============
Figure                        base (r12)    ECO 1 (r12)   ECO 1 metal
                                                          (r13)
============================= ============= ============= ===============
cells added, removed          -             38, 16        0, 0
cells resized, moved          -             0, 0          0, 0
nets rerouted                 -             112           125
placed cells                  56,297        56,319        56,297
setup slack, func SS          +31.9 ps      +31.9 ps      +31.9 ps
hold slack, func FF           +4.4 ps       +4.4 ps       +4.4 ps
hold slack, func SS, shift SS +27.4, +15.7  +26.0, +14.3  +27.4, +15.6 ps
static drop, worst rail       1.18%         1.18%         1.18% (8.2 mV)
power, workload TT            149.2 mW      149.1 mW      149.1 mW
wire length                   595,408 um    595,909 um    597,193 um
router violations, drc        0, 0          0, 0          0, 0
============================= ============= ============= ===============

Own checks, in the same make: macros against the base 24 of 24 unmoved
(``check_frozen_macros: clean``), layout checks 6 passed, 0 failed (M7: 0
signal and 0 of 6,792 supply shapes on reserved tracks), chain flush of all
11,426 scan flops with the base's chain lengths, four-state reset check
``BENCH PASS`` (429 cycles, 95 rows and 3 acknowledgements after the second
reset).

Equivalence
===========

``make eco1-metal-equiv THREADS=4`` on the final netlist as the finish
stage writes it ended INCONCLUSIVE after 1,321 s ("no relation between the
registers was found"): the 16 spare flops that act as the fill ages keep
their names, and the check finds no partner for them among the RTL's
registers. The same job on a copy with those 16 cells renamed to the RTL's
names gave EQUIVALENT in 26 s.

Renaming them in the layout instead was tried on a copy of the final DEF
with ``signoff run ... --only frozen,goals``: ``clock_tree`` then lists 32
changes (16 sinks added, 16 removed) unless ``except`` names them, and the
figures count 16 cells added and 16 removed, which the configuration's
goals of 0 refuse. The layout therefore keeps the spare names. The stage
writes the pairs into ``reports/eco_register_names.txt``, and the check
renames the cells in its own copy of the netlist
(``scripts/rename_instances.py``). The stage was run again with that
report added: route.odb, route.def, finish.odb, final.def, final.v and
final.gds are byte for byte those that the sign-off above judged, and
``make eco1-metal-equiv`` gave EQUIVALENT. The rename script exits 1 on a
name that names no cell and on a new name already in use (both tried by
hand).

Unit benches
============

The unit benches ran on the patched sources, as for ECO 1 (section 13.4 of
the specification): ``rfe_back_tb``, 7 tests at seeds 1 to 4, in Verilator
5.046 and in the four-state simulator (also seeds 5 and 6 there), and
``rfe_data_tb``, 5 runs, in both. All 68 runs passed; ``fill_wait_max`` is
4 cycles in ``random``, ``zero`` and ``eco_claim``, 3 or 4 in ``reset`` and
1 in ``full``, ``stream`` and ``dr8``. The ``eco_claim`` test reaches a claim between two slots only when
the beats are let go 0 cycles after the credits return, and a four-cycle
wait only at 0 and 1 cycles; it passes because its checks span all four
delays. The function is ECO 1's, so the top-level bench, the directed cases
and the gate-level runs are sign-off's (bench 15 of 15, gatesim 24 of 24
above).

ECO 2 after this revision
=========================

The analysis of section 15.5 of the specification counts ECO 2's cells of
release 1.0 (run r12, ``build/eco2/layout/reports/eco.rpt``) by spare kind,
and the spares left near them after this revision (the stage's table, and
the places of ECO 2's cells in its routed database). It was not built.

==================== ============= ================ ========== ======
Item                 Two-input     INV              Flops      Source
                     gates
==================== ============= ================ ========== ======
ECO 2's cells mapped about 108     about 41         12         r12
hold paths for 8     8             16               -          r12
gated-leaf registers
free within 20 um    7             4                4          r13
free within 40 um    20            14               7          r13
free within 60 um    36            22               15         r13
==================== ============= ================ ========== ======

It does not fit: at 60 um the two-input gates fall short by a factor of
three.

Not run or open
===============

- No release run has judged this configuration with the release bars yet;
  this run wrote its record.
- The own code that the stage shares with ``flow/eco1.tcl`` (the cone of
  ``d0``) and with ``flow/eco.tcl`` (the detailed route and M7 check) is
  repeated, not shared, so that the release 1.0 stages stay unchanged.
