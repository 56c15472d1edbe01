=======================================
Run r05: whole sign-off after the fix
=======================================

.. r05_signoff.rst : whole sign-off on the layout with the scan reorder fixed

The whole sign-off (``signoff run signoff/rfe.toml -j 6 --record``) ran on
the layout that ``make finish`` built from commit 8dd4b0b (``RFE_READS`` = 3),
after the scan reorder fix of run r04. It took 35 minutes.

Verdict
=======

The last lines of the run were:

::

   FAIL  ir     0 of 2 items passed, 1145 s
          fail drop/VDD: 9.1534 % (at most 3), 64.1 mV at u_tag.g_mem[1].u_tagmem.u_macro (228.6, 194.784)
          fail drop/VSS: 11.371 % (at most 3), 79.6 mV at u_tag.g_mem[3].u_tagmem.u_macro (250.76, 194.016)
          note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: ir; not applicable: frozen,
          antenna, rebuilt, levels, faults, record

Every other check passed: function (bench, gatesim on the synthesised and the
final netlist, coverage, mutants), logic (equiv, rtl, structure, crossings),
timing (slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics), layout (placement, macros, grid, routing, power) and decks (drc,
lvs). The design is not signed off.

Figures
=======

The main figures of the run are given in the table below.

=============================== ===============================================
Figure                          r05
=============================== ===============================================
setup slack                     +53.6 ps (func, SS); +4.85 ns (shift, SS)
hold slack                      +3.6 ps (shift, FF); +5.9 ps (func, FF)
clock insertion, skew           378.6 ps mean at SS; skew 51.7 ps
port skew, clock slew           33.5 ps; 29.6 ps (TT)
cells                           48,038 synthesised; 56,535 placed (no taps,
                                fill or macros)
cell area, utilisation          9,093.8 um2; 48.0% (cells, taps and macros)
die, core                       256.5 x 205.2 um, 251.1 x 200.88 um
wire length, vias               602,404 um; 715,224
router violations, drc          0; 0 (57,584 stock markers)
power (workload, TT)            182.8 mW, of which 166.5 mW macros
static drop                     VDD 9.15%, VSS 11.37% (limit 3%)
coverage, mutants               lines 100%, branches 99.3%; 90% and 95%
bench figures                   23, 46 and 12
=============================== ===============================================

Power and drop rest on the macros' typical views and the powers of the
plan, so they are estimates.

Drop
====

The drop map of ``VDD`` (worst cell pin in each 25 um square, from
``ir/VDD.voltage.csv``) stays under 12 mV everywhere but in the north-east
corner, where the eight tag macros stand: 23 to 64 mV there. A tag macro is
6.08 um wide, so each of its M4 supply stripes is crossed by one core M5
strap of 0.12 um, and the macro's current and that of the tag logic beside
it run through that strap.

An attempt with M5 straps of their own over the tag macros, at 1.08 um
pitch, moved the placement enough that global routing left one edge over
capacity at (125.4, 88.9) um, and the route stage stopped on it, so no drop
was measured. The grid over the tag cluster stays open, listed in
``signoff/pending``.

Own checks on this layout
=========================

- Layout checks on the final DEF (``scripts/check_layout.sh``): 6 passed,
  with 0 signal shapes on reserved M7 tracks and 0% SLVT cells.
- Chain flush on the final netlist (``make scan-flush``): 11,426 of 11,426
  scan flops in 8 chains, lengths and inversions as stitched.
- Four-state reset check (``make xcheck``): no unknown control output.
