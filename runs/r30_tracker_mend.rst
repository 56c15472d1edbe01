===========================================================================
Run r30: the tracker mend, its benches, and all seven layouts signed off
===========================================================================

.. r30_tracker_mend.rst : bench before and after the mend, unit bench, layouts of all seven configurations, whole sign-offs with --record

A lookup held in stage C missed its tile again when the fill that it
waited on completed during the hold: stage C keeps the compare of its
first read, in which the entry's way was untrusted, and the tracker saw the
completion only in its own cycle. From the next cycle the entry was free,
the match gone, and the column allocated a second entry for a tile that
was resident, which its fill then wrote into the other way of the set.
This run shows the bench's tracker run failing on it in every
configuration, mends it in the miss tracker, and lays out and signs off
all seven configurations again. Everything ran on 2026-12-23 in the
working build folder, which started empty on this machine.

1. Bench before the mend
========================

At commit 76ac421 (the locked bench with the directed case
``fill_during_stall`` at the end of the ``tracker`` run, the old RTL, the
ECO patches made again for the bench's line offsets) sign-off's bench
check alone (``signoff run signoff/NAME.toml --only bench``, 4 threads,
16:56 to 16:58 UTC) failed in every configuration's bench, as given in
the table below. The ECOs' benches are their patched copies.

================== ========================== ========================================
Configuration      bench                      ``tracker`` run
================== ========================== ========================================
``rfe``            FAIL, 14 of 15 items, 31 s 6 errors; 4 misses against 3 in the
                                              orders 120, 201 and 210, at rows 24 and
                                              25
``rfe-eco1``       FAIL, 14 of 15 items, 32 s the same 6 errors
``rfe-eco2``       FAIL, 14 of 15 items, 33 s the same 6 errors
``rfe-eco1-metal`` FAIL, 14 of 15 items, 32 s the same 6 errors
``rfe-1200``       FAIL, 14 of 15 items, 30 s the same 6 errors
``rfe-lp``         FAIL, 14 of 15 items, 31 s the same 6 errors
``rfe-compact``    FAIL, 14 of 15 items, 30 s the same 6 errors
================== ========================== ========================================

The first error, the same in each::

   ERROR cycle 37916: command 85 (id 0x56) row 7 lane 0: case fill_during_stall,
   row 24, fills in order 120: misses of slot 0 comp 0 tile (2, 7): 2, at most 1
   (resident after its fourth beat)

The other eleven runs passed in each. The failing orders are the three in
which tile (2,7)'s entry completes before tile (2,5)'s, as the issue gives.

The back end's unit bench (``tb/unit/rfe_back_tb.sv``, Verilator, random
test) counted misses of resident tiles at this commit: 7 of 516, 10 of
411, 2 of 585 and 18 of 579 misses at seeds 1 to 4.

2. The mend
===========

Commit e8b01d7 mends the miss tracker alone; the ports of ``rfe_tag`` and
``rfe_mtrk`` stay as they are, since the locked unit bench instantiates
both. Each column has a flag and a way (``filled_q``, ``filled_way_q``),
set when a completion matches that column of the lookup in stage C while
the stall holds, kept while it holds, and cleared when the lookup enters.
A flagged column counts as a hit in the stored way for the pending,
allocation, residency and way decisions, whatever the cause of the
stall; the completion has set that way's valid bit at the same edge. The
lookup then needs no entry for it, and its row takes the way that the fill
wrote.

After the mend:

- ``make bench`` of the base (12 runs, 4 threads): 12 passed, 0 failed.
  The case printed 3 misses for each of its 12 commands.
- Every whole sign-off of section 4 passed its bench (15 of 15 items),
  ``tracker`` run included, in all seven configurations.
- Unit bench, Verilator: all seven tests (random, zero, full, stream,
  dr8, reset, eco_claim) at seeds 1 to 4 print BENCH PASS; the random
  test counts 0 misses of resident tiles of 508, 401, 583 and 556 misses
  at seeds 1 to 4; the stream figures are 23 and 46 cycles and 2 edges
  from lookup to issue. Four-state simulator: all seven tests at seeds 1
  to 6 print BENCH PASS.

3. Layouts
==========

Every layout was built from the mended RTL with 8 threads in one make of
two jobs (``make -k -j2 THREADS=8 rfe rfe-1200 rfe-lp rfe-compact eco1
eco2 eco1-metal``, 17:02 to 17:14 UTC, exit 0). The finish stages' own
figures (extracted, propagated clocks) are given in the table below.

================== ============ ========= ========= ========
Configuration      setup, SS    hold, FF  hold, SS  cells
================== ============ ========= ========= ========
``rfe``            +26 ps       +6 ps     +15 ps    57,331
``rfe-eco1``       +26 ps       +6 ps     +15 ps    57,354
``rfe-eco2``       +25 ps       +6 ps     +15 ps    57,356
``rfe-eco1-metal`` +26 ps       +6 ps     +14 ps    57,331
``rfe-1200``       -26 ps       +5 ps     +19 ps    59,652
``rfe-lp``         +28 ps       +4 ps     +28 ps    57,390
``rfe-compact``    +34 ps       +4 ps     +23 ps    57,513
================== ============ ========= ========= ========

The grade alone missed, by 26.4 ps at SS (TNS -1.47 ns), on the path from
stage C of tag lookup (``u_tag.c_lk[45]``) through the stall into tag
macro 3's read address (``raddr_in[4]``). That path is the one that the
mend lengthens, by one input of the column decision, and synthesis
estimated the grade's ``u_tag.c_lk`` to ``u_mtrk.mq_id`` paths at +4.2 ps
against +13.3 ps before the mend. It lost far more to the clock: its
launch register was clocked at 451.7 ps and the macro's read clock at
308.4 ps, 143 ps apart, with the tag macros' read clocks 49 to 62 ps
ahead of the flops' mean and a skew of 70.5 ps midway. The compact
derivative's tree settings (macro clocks as sinks of the tree, a BUFx16f
root and trunk cells, runs r23 and r26) were put into the grade's
settings (commit 90507a6). After its tree the grade read -49.3 ps (against
-77.3 ps), skew 14.3 ps midway, with the fill path of run r16
(``u_fill.rd_ptr[1]`` to bank 4's enable) worst; its finish stage read
+17.9 ps at SS, +5 ps of hold at FF and 58,467 cells. The grade's layout
stages were redone from the floorplan by their content stamps (17:31 to
17:37 UTC); no other configuration reads the grade's settings.

4. Whole sign-offs
==================

Each configuration was judged by a whole sign-off with ``--record``
(``make NAME-whole JUDGE=1 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6``),
two side by side, each row of ``runs/signoff.csv`` rewritten by its own
run: ``rfe`` 17:11 to 17:39, ``rfe-lp`` 17:16 to 17:44, ``rfe-1200`` and
``rfe-eco1`` 17:48 to 18:20, ``rfe-compact`` 18:20 to 18:47, ``rfe-eco2``
18:20 to 18:50 and ``rfe-eco1-metal`` from 18:47 UTC. The base's
sign-off started while the last layouts were being built, and the grade's
stages were redone beside the base's and the revision's sign-offs. A
sign-off of the grade's first layout was started at 17:16 and stopped at
once, since its finish stage had missed. The figures are given in the
table below (timing at SS and FF with 5% OCV on extracted parasitics;
power and drop at TT in the workload, on the macros' typical views).

=================== =========== =========== =========== ============== =========== =========== ===========
Figure              rfe         rfe-eco1    rfe-eco2    rfe-eco1-metal rfe-1200    rfe-lp      rfe-compact
=================== =========== =========== =========== ============== =========== =========== ===========
verdict, checks     PASS, 28    PASS, 29    PASS, 29    PASS, 29       PASS, 29    PASS, 29    PASS, 29
setup, func SS      +36.6 ps    +36.6 ps    +36.5 ps    +36.6 ps       +23.1 ps    +36.0 ps    +47.3 ps
setup, shift SS     +4.74 ns    +4.74 ns    +4.74 ns    +4.74 ns       +4.91 ns    +6.24 ns    +5.41 ns
hold, func FF       +3.4 ps     +3.4 ps     +3.1 ps     +3.0 ps        +3.8 ps     +3.3 ps     +3.5 ps
hold, func SS       +16.5 ps    +16.2 ps    +16.5 ps    +16.0 ps       +18.6 ps    +23.8 ps    +22.7 ps
hold, shift FF      +3.4 ps     +3.4 ps     +3.1 ps     +3.0 ps        +2.1 ps     +2.8 ps     +3.5 ps
hold, shift SS      +16.5 ps    +16.2 ps    +16.5 ps    +16.0 ps       +15.0 ps    +23.8 ps    +22.7 ps
port skew, func SS  33.6 ps     33.6 ps     33.5 ps     33.5 ps        10.3 ps     11.9 ps     11.7 ps
port skew, largest  34.0 ps     34.0 ps     33.9 ps     33.9 ps        10.3 ps     21.2 ps     13.4 ps
insertion, SS       373.0 ps    373.0 ps    373.1 ps    373.1 ps       363.5 ps    384.6 ps    367.3 ps
insertion, FF       201.2 ps    201.2 ps    201.2 ps    201.2 ps       211.9 ps    206.5 ps    212.4 ps
clock skew, SS      59.2 ps     59.2 ps     59.2 ps     59.2 ps        18.8 ps     41.9 ps     25.8 ps
power, TT           149.2 mW    149.2 mW    149.2 mW    149.2 mW       171.0 mW    109.4 mW    150.4 mW
of it macros        133.1 mW    133.1 mW    133.1 mW    133.1 mW       151.2 mW    93.3 mW     133.2 mW
drop, VDD           1.17%       1.17%       1.17%       1.17%          1.42%       0.97%       1.23%
drop, VSS           1.12%       1.12%       1.12%       1.12%          1.59%       0.94%       1.19%
placed cells        57,331      57,354      57,356      57,331         58,467      57,390      57,513
synthesised cells   48,653      49,112      48,406      49,112         48,657      49,103      48,653
cell area, um2      9,154.8     9,156.8     9,159.7     9,154.8        9,309.2     9,168.1     9,232.4
utilisation         48.1%       48.2%       48.2%       48.1%          48.5%       48.2%       56.7%
LVT share (SLVT 0%) 17.71%      17.70%      17.71%      17.71%         32.14%      18.65%      15.22%
router violations   0           0           0           0              0           0           0
DRC stock markers   64,856      64,865      64,902      64,920         68,224      64,865      56,933
bench figures       23, 46, 12  23, 46, 12  23, 46, 12  23, 46, 12     23, 46, 12  23, 46, 12  23, 46, 12
fill_wait_max       -           4           -           4              -           -           -
lines, branches     100%, 99.3% 100%, 99.3% 100%, 99.3% 100%, 99.3%    100%, 99.3% 100%, 99.3% 100%, 99.3%
mutants, control    100%, 95%   100%, 95%   100%, 95%   100%, 95%      100%, 95%   100%, 95%   100%, 95%
=================== =========== =========== =========== ============== =========== =========== ===========

The base passes
28 checks and the others 29, since only the ECOs, the grade, the revision
and the derivative have a [frozen] table; every sign-off left antenna
(the kit has no antenna rules), rebuilt, levels, faults and record not
applicable, and ``--record`` writes the record in place of its check.

The worst paths at SS in ``func`` (``timing/func/SS/setup.rpt``) and at FF
(``timing/func/FF/hold.rpt``) are given below::

   rfe          setup +36.6 ps  u_cmd.e1_q[118]     -> u_cmd.fp[35]
                hold   +3.4 ps  cmd_data[6]         -> u_cmd.in_q[6]
   rfe-1200     setup +23.1 ps  u_cmd.in_q[49]      -> u_cmd.e1_q[142]
                      +23.4 ps  u_fill.rd_ptr[1]    -> u_issue.credits[1]
                hold   +3.8 ps  cmd_data[58]        -> u_cmd.in_q[58]  (beyond 10 ps)
   rfe-lp       setup +36.0 ps  u_tag.valid_q[32]   -> u_mtrk.mq_id[9]
                hold   +3.3 ps  cmd_data[9]         -> u_cmd.in_q[9]   (beyond 10 ps)
   rfe-compact  setup +47.3 ps  u_cmd.e1_q[145]     -> u_cmd.fp[35]
                hold   +3.5 ps  cmd_valid           -> u_cmd.cmd_ready (beyond 10 ps)

In the base the tag-to-tracker paths that the mend lengthens are not among
the worst; in the revision they are, at +36.0 ps.

5. Own checks
=============

Each configuration's own checks (``make NAME-checks JUDGE=1 THREADS=2``,
17:11 to 18:00 UTC) passed: layout checks 6 of 6 (outline, Vt, pins,
macros, scan, M7), chain flush of the final netlist, the four-state reset
check (401 cycles, 95 rows and 3 acknowledgements after the second reset),
the proofs of the final netlists of the grade, the revision and the
derivative (EQUIVALENT, exit 0) and the revision's edge count: 16 data
macros, free 385,184, gated 49,334, ideal 49,326 edges in the workload,
1.00 times the ideal (the workload sends fewer misses than before the
mend, so it has fewer edges). The chains hold every scan flop of each
final netlist (11,434; 11,443 in ECO 2), and no configuration has a shape
on a reserved M7 track. The ECOs' final netlists were proved against
their patched RTL by ``make eco1-equiv``, ``eco2-equiv`` and
``eco1-metal-equiv`` (4 threads, 19:36 to 19:39 UTC): EQUIVALENT, exit 0,
for each.

6. Views, pictures and CI
=========================

``make -j2 views THREADS=2`` (18:59 to 19:03 UTC, exit 0) wrote the views
of all seven layouts: the grade's and the revision's LEF pins equal the
base's (706 pins), and the derivative's LEF equals its final DEF (704
pins). In the base's views the clock-to-output of ``row_valid`` at the
smallest load and slew is 535.2 ps at SS, 369.9 ps at TT and 275.7 ps at
FF, and the grade's SS model gives a minimum period of 815.1 ps (TT
604.8 ps, FF 494.1 ps).

``make congestion-map`` on the tree databases gave no edge over capacity,
the fullest gcell at 82.6% in the base and 93.3% in the grade. The base's
and the grade's pictures in the specification are this run's; the
revision's and the derivative's final layouts are below.

.. image:: images/r30_lp_final.png
   :width: 420
   :alt: Final layout of rfe-lp, run r30

.. image:: images/r30_compact_final.png
   :width: 420
   :alt: Final layout of rfe-compact, run r30

CI (``.ci/run``) in a fresh clone of commit 90507a6 with an empty HOME and
no variable but PATH, HOME and CI, beside ``rfe-eco1-metal``'s sign-off and
the views: 608 s, exit 0, 20 steps passed and 0 failed. After the last sign-off, one make of all seven
layout targets at the working tree's head redid no stage: only the ECOs'
copies of the sources were made again, for the documents that they copy.

7. Open
=======

- Releases 1.3 and 1.4 at commit 9a4f272 carry the fault. The release
  run of the mend is run r31.
- The grade's tree now differs from the base's; the base, the ECOs and the
  revision keep the base's tree, with 59.2 ps (base) and 41.9 ps
  (revision) of skew at SS.
- The protocol model (``model/rfe_pipeline.m``) was not run again; its
  check that no miss is sent for a resident tile had not found this case,
  and why was not analysed.
- Hold at FF keeps 2.1 to 3.8 ps. In the grade (func), the revision and
  the derivative this is beyond their 10 ps port margin; the grade's shift
  paths keep +2.1 ps with no margin of their own.
