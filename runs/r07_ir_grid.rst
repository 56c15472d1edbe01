======================================================
Run r07: static drop at the tag cluster, cause and fix
======================================================

.. r07_ir_grid.rst : cause of the r05 drop, grid trials, tag macro clock gates

Run r05 failed on static drop alone: 9.15% (``VDD``) and 11.37% (``VSS``)
against 3%, in the north-east corner, where the eight tag macros stand. This
run found the cause from sign-off's own files and tried the fixes on the same
layout before any rebuild.

Method
======

The layout of commit e306c83 was rebuilt (``make finish THREADS=8``: 56,535
cells, the same as r05) and its ``power`` and ``ir`` checks were run alone
(``signoff run signoff/rfe.toml -j 6 --only power,ir``). They gave r05's
figures again: 182.8 mW, 64.1 mV (``VDD``) and 79.6 mV (``VSS``).

Sign-off's drop script is an OpenROAD power-grid analysis with each
instance's power, the layer resistances of the kit's extraction rules and
the M9 supply pins as sources. The trials below ran that script unchanged,
but for its resistance table (one layer made ideal) or its database (the
supply grid drawn again on the same placement and routing). Run on the
unchanged database, it gave 9.15% and 11.37% again, so the trials compare
like with like. They are trials, not sign-off: sign-off of the rebuilt
layout is run r08.

Power
=====

The power of each kind of instance, from ``power/instances.tsv``, is given
in the table below. The plan's figure for each macro is added to its view's
power by sign-off.

===================== ===== ================ ================ ==============
Kind                  Count View, each       Plan, each       Total
===================== ===== ================ ================ ==============
fakeregfile_32x46     8     5.84 mW          1 mW             54.7 mW
fakeram_256x128       8     3.00 mW          6 mW             72.0 mW
fakeram7_256x32       8     2.99 mW          2 mW             39.9 mW
logic                 -     -                -                16.3 mW
===================== ===== ================ ================ ==============

A macro's view charges 1.345 pJ on each edge of each clock pin, 2.85 mW a pin
at 943 ps, whether the macro is enabled or not. The tag macro has two clock
pins, so each drew 5.71 mW from its view against the plan's 1 mW active
figure. The tag cluster (44.3 x 33.6 um) held 54.7 mW of macro power and
1.2 mW of logic (cells placed between x = 200 and 256.5 um and y = 150 and
205.2 um). Logic crowded against the tags was not the cause.

Drop by layer
=============

The table below gives the worst ``VSS`` drop with one layer or via set made
ideal, against 79.6 mV with all of them resistive.

=================================== ================
Ideal                               Worst VSS drop
=================================== ================
none                                79.6 mV (11.37%)
M1, M2 rails and V1                 76.4 mV
V2 to V4 stack                      79.6 mV
M4 (the macro's stripes)            75.4 mV
M5                                  23.7 mV
V5                                  77.0 mV
M6                                  31.6 mV
V6                                  75.3 mV
M7                                  29.4 mV
V7                                  75.9 mV
M8                                  71.6 mV
V8                                  78.7 mV
M5 and M6                           18.3 mV (2.62%)
M5, M6 and M7                       12.8 mV (1.84%)
=================================== ================

M5, M6 and M7 carried the drop. Each M4 supply stripe of a tag macro (6.08 um
wide) met one core M5 strap of 0.12 um, the M6 straps stood 5.4 um apart, and
the M7 straps are one track wide (12.5 ohm/um), with M8 every 21.6 um. With
M5 and M6 ideal, 2.6% was still left, so the grid alone had little margin at
the views' clock power.

Grid trials
===========

Each grid below was drawn on the same layout and analysed with the same
powers. The last column takes the tag macros' view power at 35% (a read
clock open on about a third of the cycles, and a write clock seldom), to
judge the clock gates of the next section.

===== ============================================================ ============= =============
Trial Grid                                                         Free clocks   Gated tags
===== ============================================================ ============= =============
g0    r05 grid                                                     9.15%, 11.37% -
g1    M8 every 5.4 um (was 21.6)                                   6.46%, 6.25%  -
g2    g1, tag macros: M5 every 1.08 um, M6 0.288 um every 1.536 um 2.38%, 2.84%  -
g3    g2, M9 every 10.8 um (was 21.6)                              2.27%, 2.80%  -
g4    g3, tag macros: M5 every 0.54 um, M6 0.288 um every 0.768 um 1.72%, 2.14%  -
g5    g3, tag macros: M5 every 0.54 um                             2.14%, 2.58%  1.23%, 1.25%
g6    g5 without the tag macros' M6                                -             2.10%, 2.33%
g7    g5 with the tag macros' M6 at 0.16 um                        -             1.23%, 1.42%
===== ============================================================ ============= =============

Figures are ``VDD``, ``VSS``. On ``VSS``, g0 reached 79.6 mV in the corner (x over
200 um, y over 150 um) and 23.9 mV elsewhere; g4 reached 15.0 mV and 8.0 mV.

Routing
=======

Grid g4 was built into the floorplan. Its M6 straps over the tag macros took
the horizontal tracks that reach the pair channels across the westmost tag
macros, and global routing left 9 edges over capacity on M6 at
(209.8, 187.0) um. With g5's M6 (0.288 um every 1.536 um), 16 edges were
over by one track at (209.8, 179.0) um; the nets over them run from the
tag logic west of the cluster to the pins of the eastern pairs. With g7's
M6 of 0.16 um, global routing left no edge over capacity, and the tightest
area moved back to the centre channel at (124.3, 88.9) um, at 109%, where
the bank read registers and the fill write data cross the channel.

A trial with a placement density of 0.50 in place of 0.60, to spread logic
into the nearly empty south-east corner, left 2 edges over capacity in the
centre channel at (134.5, 90.1) um (18 and 24 nets over 17 and 23 tracks,
crossbar nets and the repair buffers of the bank read data), and setup after
the tree fell from +10 ps to -18 ps. The density stays at 0.60. The centre
channel carries the 640 bits from the banks to the crossbar, and no
placement density moves that traffic.

Tag macro clock gates
=====================

The views charge each clock edge, so a clock gate on each tag macro clock
pin, enabled only on a cycle that uses the pin, takes most of the view's
power away. The first try gated all 24 macro clocks with the macros' exact
enables. It failed timing after the tree: a gate's enable is checked at its
clock pin, one gate delay before the macro's, with up to 88 ps of setup for
ICGx4 at SS. The data banks' ``ce`` ends the one-cycle issue loop and missed
by 48.2 ps (``g_bank[4]``); the tag macros' exact enables end in the
tracker's stall and missed by up to 14.3 ps. Gates left where the placer put
them also clocked the data macros up to 220 ps after the flops' mean.

The change kept (plan, sections 6 and 10; design review R3):

- Tag macros only. The read gate's enable is ``lk_ren | b_ren`` and the
  write gate's is stage C's valid bit and column use, both from registers
  and both supersets of the macro's own enable, which stays on its pins.
- Each gate moves beside its pin, is sized to ICGx4 and takes its clock three
  levels above the nearest leaf buffer.
- Data-bank clocks run free, as before.

On the rebuilt layout, after the tree, the tag macros' clocks came 2 to 30 ps
before the flops' mean at SS, setup was +10 ps and 1,039 hold cells were
added (estimated wires). Equivalence of the synthesised netlist to the RTL
passed (equivalence check). The top bench, the unit benches, the four-state reset
check and the new assertions passed; each new assertion was seen to fail on
a mutated copy.

Result
======

The layout with grid g7 and the tag gates routed with 0 edges over capacity
and 0 router violations, setup +23 ps (``func``, SS) and hold +2 ps
(``shift`` and ``func``, FF) on extracted wires. Its whole sign-off is run
r08.

Not run
=======

The grid trials ran on one placement. The rebuilt layout's placement
differs, and only its sign-off (r08) counts.
