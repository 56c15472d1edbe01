==========================================
Run r09: ECO stages on the routed base
==========================================

.. r09_eco_stages.rst : both ECOs taken from the routed base to GDS

Each ECO ran as ``make ecoN`` on a copy of the base's routed database: the
patch applied to a copy of the sources, synthesis of the patched RTL with
the project's script, the ECO's stage (``flow/eco1.tcl``,
``flow/eco2.tcl``) and the finish stage, unchanged, in the ECO's folder.
The base was the layout of the whole sign-off r08 (56,297 cells), copied
with its synthesized netlist before the runs. The folders lay outside
``build/`` through make's variables::

   make eco1-equiv ECO1_BUILD=DIR ECO_BASE=BASE/layout ECO_BASE_SYN=BASE/syn THREADS=4
   make eco2-equiv ECO2_BUILD=DIR ECO_BASE=BASE/layout ECO_BASE_SYN=BASE/syn THREADS=4

1. How the stage finds the change
=================================

Synthesis of the patched RTL restructures logic far from the change: for
ECO 1, whose RTL change touches 8 registers and adds 16, 7,947 inputs of
registers, macros and ports differ in structure from the base's netlist.
Timing repair had restructured the layout as well (8,600 of 49,000 named
nets differ in structure from the synthesized netlist). The stage therefore
compares each input by structure, by random simulation on 2,048 patterns,
and, on the registers that the stage names, by SAT sweeping of a miter in
ABC. An input is rebuilt only where simulation or the proof finds it
changed.

A changed input is rebuilt from the new netlist down to nets that the
layout already carries. A layout net serves when it has the same structure,
or when ABC proves it equal (or opposite, through an inverter) to the new
net. Spare cells within 20 um serve before new cells. A new flop takes a
free spare flop of the same clock, renamed to its name in synthesis, or
else a new scan flop on the leaf net of the nearest flop of the same clock
gate, put into that flop's chain just before it. ECO 1 builds its claim and
age logic from the equations of the change, section 3 gives the reason.

2. Results
==========

The table below gives the stage's report (``reports/eco.rpt``, slack
extracted after the detailed route) and the proof that followed, for the
final patches. The base's figures, from its finish report, were setup
+23 ps (func, SS) and hold +2 ps (func and shift, FF).

=============================== ========================= =========================
Figure                          ECO 1                     ECO 2
=============================== ========================= =========================
inputs changed                  24 (8 claims, 16 new)     25 (13 changed, 12 new)
new flops                       16, all spare flops       12: 2 spare flops, 10 new
cells added (limit 300)         38                        65
cells moved (limit 1,000)       0                         0
cells removed                   16 (renamed spares)       32 (2 renamed, 30 dead)
spare cells used                49 (16 flops, 33 gates)   8 (2 flops, 6 gates)
repair                          none needed               on global routes: setup
                                                          -38 ps after the edit
setup, func, SS                 +19 ps                    +23 ps
hold, func and shift, FF        +2 ps                     +2 ps
router violations, M7 check     0, reservation kept       0, reservation kept
equivalence, final netlist      EQUIVALENT, 30 s          EQUIVALENT, 32 s
=============================== ========================= =========================

Sign-off of the ECO configurations (``signoff run signoff/rfe_ecoN.toml -D
eco=DIR``) gave the items below.

=============================== ========================= =========================
Check                           ECO 1                     ECO 2
=============================== ========================= =========================
lock, structure                 pass                      pass
equiv, rtl                      pass, 11,396 registers    pass
frozen                          pass, 32 sinks excepted   pass
goals cells_added, cells_moved  38, 0: pass               65, 0: pass
slack, clocks, electrical       pass: setup +31.9 ps      see run r10
                                (func, SS), hold +4.4 ps
                                (FF)
whole sign-off                  see run r10               see run r10
=============================== ========================= =========================

The subsets (``--only``) report an error on the goals of the bench figures
and the die, which only the checks that they leave out measure.

The project's own checks passed on both layouts:

- macros against the base (``scripts/check_frozen_macros.tcl``): 24 of 24
  at the base's place and orientation, fixed;
- the six layout checks on the final DEF: 0 signal shapes on the 1,336
  reserved M7 tracks, 0% SLVT, 11,426 (ECO 1) and 11,436 (ECO 2) scan flops
  on 8 chains;
- chain flush of the final netlist (``scripts/scan_flush.sh --lengths``):
  each chain shifts with the length that the stage counted. Given a list
  with one length wrong, the flush failed (``FAIL chain 3: 1429 flops
  found, 1430 listed``);
- ``make eco-check-cases``: the macro check rejects its case, one macro
  moved by four sites and one turned.

3. What failed on the way
=========================

Each fault below was met in a run of this record, on the development copy
of the base with a trial edit of the fill claim or on the final patches,
and mended before the results above.

- A net taken for its simulation word alone was wrong. The old claim's next
  state and the trial's wait term differ only when the next row uses the
  bank, which random words missed, so the claims of banks 6 and 7 took the
  old function: the stage's simulation after the edit found 5 inputs that
  differ, and the equivalence check gave NOT-EQUIVALENT. Words now only
  pick candidates, and a proof decides.
- Without word matches the copy went down to the registers: 1,132 cells
  added and -465 ps at SS, against 82 cells and +44 ps with proven matches.
- Setup repair in full resized 2,322 cells for a 35 ps miss. The stage now
  repairs with ``-few_cells -skip_cell_moves -skip_placing_again`` inside a
  trial that is undone when the counts pass the limits.
- ECO 1 copied from the netlist rebuilt the claim from the new netlist's
  structure, which reaches into the next row's bank use: -268 ps after the
  edit, a repair on global routes undone at 596 cells, and 246 cells and
  196 moved after the repair on extracted wires, which met setup at +2 ps.
  Built from the change's equations on the old claim's next state and the
  wait net (found in its cone by proof), it took 38 cells and no repair.
- z3 gave no answer in 7 minutes on 1,500 proofs of the splitter's inputs;
  ABC's &fraig on one miter took seconds.
- ABC's miter sorts outputs by name, so p10 came before p2 and 2 proofs
  were read for the wrong inputs; the stage's simulation check stopped the
  run (2 inputs differ). The output names are padded now.
- A trial of ECO 2 with single bits named, in place of register families,
  ended INCONCLUSIVE in the equivalence check after 1,425 s; with families
  it was EQUIVALENT.

4. Whole sign-off
=================

The whole sign-off of both ECO configurations, on the layouts of this run,
is run r10 (``runs/r10_eco_signoff.rst``).

5. Open points
==============

- Inputs outside the named registers whose simulation words agree are
  taken as unchanged without a proof; only the proof of the final netlist
  (the equivalence check, sign-off's equiv and rtl) covers them.
- ECO 2's logic is copied from the new netlist's structure: 52 cells and
  one repair buffer besides its 12 flops, where the estimate of section
  14.5 of the specification takes 30 gates. No recipe of its equations, as
  ECO 1 has, was written.
- The timing and whole sign-off of ECO 2 did not run here; run r10 has
  them.
- ``make ecoN-signoff`` runs ``scripts/check_layout.sh``, which writes its
  logs to ``build/layout-checks`` whatever ``ECON_BUILD`` says.
