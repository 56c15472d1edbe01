=======================================
Run r06: surviving mutants
=======================================

.. r06_mutants.rst : mutants that survived the bench, and the tests added

The function checks of sign-off ran on commit e306c83, whose RTL is frozen
(last change 9eb97c9), with
``signoff run signoff/rfe.toml --only lock,design,bench,mutants -j 3``. The
mutants check passed its bars, but four mutants survived. The RTL was not
changed. The top-level testbench got two directed cases and a stricter
check in one existing case, all inside existing runs, so it still has 12
runs.

Survivors
=========

The report's lines were:

::

   PASS  mutants      2 of 2 items passed, 341 s
           note: survivor 3 (all): rtl/rfe_tag.sv:131: 'wrote_way_q[bank] == 1'(w)'
                 inverted, in the logic of u_tag.b_coll
           note: survivor 21 (all): rtl/rfe_split.sv:146: 'step1[other] > step1[c]'
                 inverted, in the logic of u_split.fourth
           note: survivor 29 (all): rtl/rfe_tag.sv:191: u_mtrk.c_repl[3] stuck at 1
           note: survivor 92 (control): rtl/rfe_out.sv:221: '~skid_valid' stuck at 1
                 in '~part_valid & fifo_empty & ~skid_valid', in the logic of u_out.idle

The equivalence proof of each one was undecided within its time limit. The
mutated instance of each was read from the run's mutated netlist, where a
line of a loop stands for several cells. Each mutant was then applied by
hand to a scratch copy of the RTL, and the bench was built from that copy
as ``make bench`` builds it.

Survivor 3: untrusted way of a tag write
----------------------------------------

The mutated cell is the way compare of bank column 0, way 0. A tag write to
way 1 at the edge that reads the set then marks both ways untrusted. A tile
resident in way 0 misses and is fetched again. Rows stay correct, because
the tile comes back with the same samples, so only ``miss_*`` shows the
fault. The case ``tag_write_other_way`` of the wrap run reaches it in its
third part (tile (64, 1) in way 0 of bank 4, set 0, looked up right behind
the allocation of tile (0, 1) into way 1). It printed the count of resident
tiles fetched again (1 on the mutant) but checked nothing. The other effect
of the mutant, a written way 0 that stays trusted, is not visible, because
that way's valid bit is clear when the lookup reaches stage C.

New check: every part of ``tag_write_other_way`` fails on a miss of a tile
that was resident in the way that was not written, and on a second miss of
any tile. This is rule M3 of the protocol model check (section 5), the
unknown tag reads of the back end's specification (tag lookup, miss
tracker, issue and fill, section 1.3), and the expected result that the
case's input file states.

Survivor 21: fourth tile of a four-tile row
-------------------------------------------

With ``RFE_READS`` = 3, the fourth tile of a row (the last new tile of the
second piece in column order) takes issue slot 1 (command front end and
footprint splitter, section 2.2).
The mutated cell compares bank column 2 with itself. A fourth tile in bank
column 2 then stays in slot 0, the row issues four tiles in one slot, and
the crossbar folds that tile's lanes onto the third port. The bench's only
four-tile rows (wrap run, width 1048, offset 1008) put the fourth tile in
bank column 3.

A luma row reads four tiles only when both pieces hold two tiles. With
widths in multiples of 8, that needs the right edge at ``W - 1 = 16T + 7``
and a wrapped piece that starts at 8 modulo 16, and the fourth tile then
lies in bank column ``(T + 2) mod 4``.

New case: ``case_fourth_tile_columns``, at the end of the wrap run. Widths
1064, 1080, 1032 and 1048 (``width8`` 133, 135, 129 and 131) with offset
1008 put the fourth tile in bank columns 0, 1, 2 and 3. Every first column
from ``16T - 6`` to ``16T - 1`` is sent, cold with ``row_ready`` high and
then warm with random ``row_ready``. The model's lane map and slot count
for each width are checked against ones worked by hand.

Survivor 29: replacement bit
----------------------------

``c_repl[3]`` stuck at 1 makes way 1 the victim in bank column 3 whenever
both ways are valid and not held. Rows stay correct, and only the choice of
the tile that is evicted changes, which shows as the number of misses on
``miss_*``. No run compared misses with the replacement rule (rule M8 of
the protocol model check; tag lookup, miss tracker, issue and fill,
section 2.4).

New case: ``case_replacement_order``, at the end of the cold run. In each
bank column ``c``, tiles A, B and C (``tile_x`` = c, c + 16 and c + 32, tile
rows 0 and 1) share a set. Eight steps on an idle engine read A B C B A C A
B. The rule makes way 0 the victim at steps 3 and 5 and way 1 at step 6, so
the misses of each tile are 1, 1, 1, 0, 1, 1, 0 and 1. Each step checks the
misses of its 8 tiles.

Survivor 92: idle of the output stage
-------------------------------------

This mutant is equivalent at the ports, and no check was added. The skid
register is loaded only while ``row_valid`` is high and ``row_ready`` low,
and ``row_valid`` stays high while it is full, so ``~row_valid`` in the same
AND already covers ``~skid_valid``. The one exception is the cycle after
the first edge that samples ``core_rst_n`` low. ``row_valid`` takes the port
reset directly and clears at that edge, while ``skid_valid`` takes the
registered reset one edge later. In that cycle the registered reset is high.
A packet that the mutant releases then changes nothing. Every flop that a
packet load reaches (input and E1 valid bits, descriptors, the layout size,
the invalidation pulse and ``cmd_ready``) takes the reset at the same edge,
and the gate of the subpicture entries is closed in reset. The E1 datapath
register is loaded, but its valid bit is clear.

The 12 runs with ``+trace`` on the mutated copy gave the same transfer
traces as the real RTL, line for line (every command, miss, fill beat and
row with its cycle, 2,150 to 17,862 lines a run).

Kills on the mutated copies
===========================

Each mutant's scratch copy against the bench before and after the change
is given in the table below, with the first failing line.

======== ========== ===================== =========================================================
Mutant   Before     After                 First failing line (after)
======== ========== ===================== =========================================================
3        12 pass    wrap fails, 1 error   ERROR cycle 30639: command 521 (id 0x0a) row 0 lane 0:
                                          case tag_write_other_way, write at the read edge: misses
                                          of slot 0 comp 0 tile (64, 1): 1, resident in the way
                                          that was not written (rule M3)
21       12 pass    wrap fails, 20 errors ERROR cycle 32058: command 538 (id 0x1b) row 0 lane 0:
                                          row_data 0x0e4, model 0x314 (slot 3, width 1032,
                                          first column 1018)
29       12 pass    cold fails, 4 errors  ERROR cycle 28849: command 339 (id 0x54) row 0 lane 0:
                                          case replacement_order step 4: misses of slot 0 comp 0
                                          tile (19, 0): 1, by the replacement rule 0 (rule M8)
92       12 pass    12 pass               equivalent, no check
======== ========== ===================== =========================================================

The same cases also fail on related variants that were not drawn. The
self-compare of bank column 0 or 1 inverted fails the wrap run (command 526
and 532). ``c_repl[3]`` stuck at 0 fails the cold run at steps 7 and 8. The
real RTL passes all 12 runs with the new bench.

Before and after
================

The figures of the two runs are given in the table below. Before is the
command above, with coverage from a second run of the same commit
(``--only design,coverage``). After is
``signoff run signoff/rfe.toml --only design,bench,mutants,coverage -j 3``
on a copy of commit e306c83 with the new bench. lock was left out there,
because the copy lies outside the project's folder.

================================ ============================ ============================
Figure                           Before                       After
================================ ============================ ============================
mutants, all                     27 of 30 (90%), 3 equivalent 30 of 30 (100%), 3 equivalent
mutants, control                 19 of 20 (95%)               19 of 20 (95%)
line coverage                    100% (740 of 740)            100% (740 of 740)
branch coverage                  99.3% (293 of 295)           99.3% (293 of 295)
bench simulation, 12 runs        2.96 s                       2.80 s
simulated, 12 runs               286,853 cycles               292,827 cycles
wrap run                         522 words, 30,610 cycles     574 words, 35,569 cycles
cold run                         323 words, 28,178 cycles     356 words, 29,193 cycles
luma16_cycles                    23 cycles                    23 cycles
luma16_shared_cycles             46 cycles                    46 cycles
first_row_latency                12 edges                     12 edges
================================ ============================ ============================

Bench time is the sum of the 12 runs in Verilator (``rtl_simulation_s`` of
the report). It follows the machine's load: an earlier run of the same
cases gave 3.45 s. The cycle count does not, and it grew by 2.1%.
Cycles are ``core_clk`` cycles at 943 ps, and the words and cycles are from
the runs' last lines. The other ten runs are unchanged.

Not checked
===========

- Survivor 92 remains a survivor of the control draw (19 of 20), because
  the check's proof did not decide it.
- gatesim was not run. This work tree has no synthesised or final netlist.
- The new cases were not run in the four-state simulator or with
  ``RFE_READS`` = 4.
- Only the default mutant draw was examined. No other ``--seed`` was tried.
- Two branches are still not covered: the read pointer clamp in the output
  FIFO and the port fold of the crossbar, for values that their registers
  never hold.
