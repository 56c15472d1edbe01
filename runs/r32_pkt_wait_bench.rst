==========================================================================
Run r32: the output stage's idle fault and the packet wait bench
==========================================================================

.. r32_pkt_wait_bench.rst : where a fault of the output stage's idle flag shows at the ports, the bench that sees it, and CI

The fault is a one-line change of ``rtl/rfe_out.sv``, line 221, kept in
``tests/faults/out_idle_row_valid.patch``::

    assign idle = ~part_valid & fifo_empty & ~skid_valid & ~row_valid;   // RTL
    assign idle = ~part_valid & fifo_empty & ~skid_valid | ~row_valid;   // fault

It passed the bench, sign-off's function checks and every CI step at commit
3ce7019. No RTL was changed in this run. The runs below were made on
2026-12-24 between 14:50 and 15:40 UTC, with Verilator and the four-state
simulator on 8 threads.

1. Where the fault shows
========================

The flag feeds only ``engine_idle``, which holds a configuration packet in
the front end's input register (specification, front end section 1.2). With
``|``, the output stage is idle whenever a row or acknowledgement waits on
``row_*`` with nothing behind it (``part_valid`` low, FIFO empty, skid
register empty). The packet then loads while the last row before it is
still on the row link, and ``cmd_ready`` rises at that edge. Seen at the
ports:

- with ``row_ready`` high, the word behind the packet transfers one edge
  earlier than on the RTL: at the edge after the last earlier row left,
  against the second edge after it;
- with ``row_ready`` low, the word behind the packet transfers while the
  last earlier row is still held on ``row_*``, which the interface, section
  4, forbids: the packet waits until every earlier row has left.

Rows, acknowledgements, their order and their data are unchanged, since
at that point the engine holds no lookup, fill or miss that the packet
could change. The bench compares exactly these, and nothing of the
command link's timing against the row link, so it passed all 12 runs on
the fault (``make bench`` on the fault's copy of the sources: 12 passed, 0
failed).

On the RTL as it stands, a monitor bound into the engine for this run
only (not in the repository) counted the cycles of the bench's runs in
which the fault's flag differs from the RTL's while the rest of the engine
is idle and a packet waits in the input register: workload 3, wrap 11,
subpic 23, chroma 2, cold 2, tracker 1, backpressure 10, config 215, reset
2, slot_reuse 18, random seeds 1 and 2: 281 and 103. Every run of the bench
thus reaches cycles where the faulty packet would load early; none checks
the edge at which the next word transfers.

The data path's unit bench (``tb/unit/rfe_data_tb.sv``, run by
``tools/unit_data.sh``) checks the output stage's ``idle`` in every cycle,
and fails all 10 of its runs on the fault (5 two-state, 5 four-state), each
first at cycle 6: "out idle 1 with 1 rows in the output stage" (0 rows in
three of the two-state runs). It passes 10 of 10 on the RTL, and lint
passes. No make target and no CI step ran it before this run.

2. The packet wait bench
========================

``tb/rfe_pkt_wait_tb.sv`` drives ``rfe`` at its ports with the reference
model (``tb/rfe_ref_pkg.sv``) and a fabric that answers each miss with its
four beats in a random order. At every word that transfers behind a packet
it checks that every row and acknowledgement of the words before the packet
has left on ``row_*``, at least two edges earlier; it also checks every row
and acknowledgement against the model, that nothing leaves after the last
expected entry, and that the run reached its case. ``make bench-pkt-wait``
builds it as the bench is built and runs each run two-state (random start
values) and four-state (unknown registers).

Results on the RTL (commit 0d2cbd7, two-state; four-state in brackets
where it differs). Misses differ between the two simulators, as the start
values of the tag macros differ.

=============== ====== ===== ==== =========== ====== ============ ======== ========
Run             Words  Rows  Acks Misses      Cycles Words behind Held 10+ Fewest
                                                     a packet              edges
=============== ====== ===== ==== =========== ====== ============ ======== ========
held_row        34     202   10   81 (90)     1,855  9            8        2
                                              (1,953)
held_ack        26     100   14   48 (46)     1,238  13           7        2
                                              (1,187)
stream          34     202   10   81 (90)     1,063  9            0        2
                                              (1,157)
random, seed 1  52     323   15   142 (139)   3,146  14           3        2
                                              (3,060)
random, seed 2  52     320   14   148 (159)   3,224  13           2 (3)    2
                                              (3,358)
=============== ====== ===== ==== =========== ====== ============ ======== ========

"Held 10+" counts the words behind a packet whose last earlier entry stood
on ``row_*`` for 10 cycles or more. All 10 runs pass, and the fewest edges
from the last earlier entry's leaving to the word behind the packet is 2 in
every run, the bound that the bench checks.

On the fault all 10 runs fail, the first error at cycle 19 in each (the
word behind the second descriptor packet). The held_row run gives 8 errors
of a word accepted while the last row before its packet was still held on
``row_*``, 1 of a word one edge early and, at its end, "no packet waited on
an entry held on row_*", since a word accepted early is not counted as one
that waited; the stream run gives 9 of a word one edge early.

The bench's own checks were each seen to fail on a bad input, in the
four-state simulator on copies of the bench outside the repository: fills
of the wrong picture gave "row_data differs from the model" from word 2,
row 0; a held_row copy that holds nothing gave "no packet waited on an
entry held on row_*".

3. Fault cases
==============

``make fault-cases`` applies each ``tests/faults/NAME.patch`` exactly to a
copy of the sources (``eco/apply.sh``, which refuses offsets and fuzz) and
runs the benches named in ``NAME.expect``; each must fail in every one of
its runs with the named text in the run's log. For the idle fault: the
packet wait bench fails 10 of 10 runs ("behind packet"), the data path's
unit bench 10 of 10 ("out idle"). A patch that changes only a comment
(added for this run and removed) made the target fail: 0 of 10 runs caught
in each bench.

4. CI
=====

CI in a fresh clone of commit f7fd50d with an empty HOME (``.ci/run``),
alone on the machine, 15:17:36 to 15:39:17 UTC (1,301 s): ``make -k ci``
exited 0, 23 steps passed and 0 failed, among them bench-pkt-wait (10
passed, 0 failed), unit-data (lint and 10 runs pass) and fault-cases (the
idle fault caught in 10 of 10 runs of each bench).

5. Open
=======

- The front end's and the back end's unit benches have no make target and
  are not in CI.
- The packet wait bench runs on the base's RTL only, not on the revision's
  ``RFE_LP`` build or the ECOs' patched copies, and it is not one of
  sign-off's benches, so sign-off's mutant draw does not run it.
