.. eco1.rst : fill priority, the first functional change after netlist freeze

13. Fill priority (ECO 1)
=========================

The memory fabric's next stepping buffers only four fill beats. ECO 1 bounds
the time that a fill beat waits for its data bank: once a beat has waited
four cycles, it takes the bank ahead of the next row read, and that row
stalls at issue for one cycle. The change lies in the fill claim beside each
data bank. Issue, the fill path, the row queue and the ports keep their
logic, and every register of the base keeps its name.

13.1 Behaviour
--------------

Only the fill buffer's oldest beat raises a write request (``bank_wr_req``)
to its bank. A beat waits from the first cycle in which it raises that
request: the cycle after it enters an empty buffer, or the cycle after the
write of the beat ahead of it. Each cycle in which the request is raised and
the bank's ``claim`` flop is low is a cycle of waiting.

At the end of such a cycle the claim is set when either of the following
holds. The bank writes the beat in the next cycle.

- The slot that may issue next does not use the bank (the base rule).
- The beat is in its fourth cycle of waiting.

A beat therefore waits at most four cycles and is written at the latest in
its fifth cycle at the head of the buffer. A beat whose bank no ready slot
uses waits one cycle, since the claim is registered one cycle ahead. The
table below follows a beat whose bank the next slot uses in every cycle.

===== ========= ========== ======= ==========================================
Cycle Request   fill_age   claim   Bank
===== ========= ========== ======= ==========================================
1     raised    0          0       row read
2     raised    1          0       row read
3     raised    2          0       row read
4     raised    3          0       row read; the claim is set at the end
5     raised    0          1       fill write; the row due now waits at issue
6     next beat 0          0       row read
===== ========= ========== ======= ==========================================

The wait is counted from the request, and not from the beat's arrival in the
fill buffer, for the following reasons.

- A beat behind the oldest waits for that beat, not for a bank, and no claim
  rule at a bank can shorten that wait.
- The fill path writes at most one beat every two cycles. Counted from
  arrival, four beats that arrive back to back already reach four cycles with
  no row in the way (the fourth arrives in cycle 3 and is written in cycle 7
  at the earliest), and one row ahead of the first beat takes the fourth past
  four. No claim rule keeps a four-cycle bound counted that way.
- Counted from the request, the bound holds for every beat, and it gives the
  fabric's four-beat buffer the drain that it needs. While beats wait, one
  leaves the fill buffer at least every five cycles, so ``fill_ready`` is low
  for at most four cycles running (section 13.3).

The protocol model check (Reference fetch engine: protocol model check,
section 5, rule M10) counts ECO 1's wait from acceptance. This section
replaces that rule for the ECO 1 design. The model's ECO 1 run, at a limit of
one cycle and two beats, was not made with the rule given here.

The registered reset clears ``fill_age`` in every bank together with
``claim``, so both are zero from the second cycle of reset on, and in the
first cycle after it. The fill buffer is empty then. The first beat can
transfer at the second edge after the reset ends, as the first command can;
it enters the buffer at the next edge and raises its request in the fourth
cycle after the reset, with its wait counted from zero. A beat that is
waiting when reset comes is discarded with the buffer, so no wait spans a
reset.

13.2 RTL change by unit
-----------------------

The changes by unit are given in the table below.

=============== ==============================================================
Unit            Change
=============== ==============================================================
rfe_pkg         ``FILL_WAIT`` = 4 and ``FILL_AGE_W`` = 2
rfe_dbank (x8)  new register ``fill_age``; "or the beat is old" in the claim
                condition; assertion ``a_fill_wait``
rfe_issue       none: issue already treats a claimed bank as busy, for a first
                slot and for a second slot alike (DR-6, R2-2)
rfe_fill        none: the oldest beat keeps its request up until its write
=============== ==============================================================

The registers of the claim in each data bank are given in the table below.
``wr_req``, ``next_use`` and ``rst`` are the bank's inputs (``bank_wr_req[b]``
from the fill path, ``bank_next_use[b]`` from issue, the registered reset).

=========== ===== ====== =====================================================
Register    Bits  Reset  Next state
=========== ===== ====== =====================================================
claim       1     0      ``wr_req & ~claim & (~next_use | fill_age == 3)``
fill_age    2     0      ``fill_age + 1`` when ``wr_req & ~claim & next_use &
                         fill_age != 3``, else 0 (new)
=========== ===== ====== =====================================================

The age sits in each bank, beside the claim flop that it feeds, rather than
in the fill path. This keeps the change within the bank-enable arbitration
beside the macros and adds no net between the west edge and the banks, for 14
more flops than a single counter of the oldest beat in the fill path would
take. Because only the oldest beat requests, a bank's age is that beat's age.

``a_fill_wait`` holds that a request left without a claim in four cycles
running is claimed in the next.

13.3 Outcome at the ports
-------------------------

ECO 1 changes when a row leaves, never its samples or the order of rows and
acknowledgements, so the reference model is unchanged: it gives rows and
their order, and holds no timing. Where requests meet, the outcome is given
in the table below. It replaces the first row of the table in the interface
document (Reference fetch engine: interface, section 8) and adds the cases
that ECO 1 brings.

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
row read and fill write on one bank, the    the row reads first; the fill
beat in its first to third cycle of waiting writes in a cycle that no issuing
                                            row uses
the same, the beat in its fourth cycle of   the fill writes in the next cycle;
waiting                                     the row due on that bank then
                                            waits one cycle at issue, and
                                            every later row with it
the beat's fourth cycle is the one in which  the second slot waits one cycle;
a row's first slot issues                   the row register keeps the first
                                            slot's lanes and no other slot
                                            issues between the two
a ready row waits at the head for an        the row keeps its banks in next
output credit (``row_ready`` low)           use; beats on those banks are
                                            written one every five cycles
a row waits for the beat's own tile         the row is not in next use; the
                                            beat waits one cycle (protocol
                                            model check, rule M2)
beats for several banks                     one bank write at a time, oldest
                                            beat first; the bound holds for
                                            each beat from its first request
reset while a beat waits                    the beat is discarded with the
                                            buffer; the next beat's wait
                                            starts from zero
=========================================== ==================================

The consequences at the ports are given in the table below, with the runs
that measured them (bench on the ECO 1 RTL, Verilator 5.046, seed 1).

============================== =========== ==================================
Quantity                       Value       Run
============================== =========== ==================================
longest wait of a fill beat    4 cycles    ``cold``: ``FIGURE fill_wait_max``
longest run of ``fill_ready``  4 cycles    each of the 12 runs, outside reset
low, outside reset
delay of a row by a fill write 1 cycle     ``cold``, cases ``fill_stream``
                                           and ``fill_second_slot``
luma16_cycles                  23 cycles   ``workload``
luma16_shared_cycles           46 cycles   ``workload``
first_row_latency              12 edges    ``workload``
============================== =========== ==================================

The throughput figures are measured with no fill beat waiting for the
command's banks (Reference fetch engine: specification and plan, section
11), so ECO 1 leaves them as they are.

13.4 Tests
----------

A fill beat's wait is not seen at the ports directly. The bench follows the
fill buffer from ``fill_ready``, which is registered from the buffer's count
by the rule ``fill_ready <= (count_next + fill_ready) <= 3``. At each edge
at which the count, the beat entering and ``fill_ready`` add up to exactly
four, the next value of ``fill_ready`` shows whether the oldest beat was
written. The bench thus sees each write while the buffer is full, and every
wait that it sees above four cycles fails the run, naming the command, row
and lane of the tile's first use. The count is found again at two edges
running with ``fill_ready`` low, and when the engine is idle. In every run
the bench also fails when ``fill_ready`` is low at more than four edges
running outside reset. A build of the bench with probes of the bank claims,
kept outside the project, counted 54,650 bank writes in the 12 runs, none
after more than four cycles of waiting; the bench saw 2,468 of them at the
ports, each with the probes' wait.

The directed cases are given in the table below. They run in the ``cold``
and ``reset`` runs, so the bench keeps its 12 runs.

====================== ======== ===============================================
Case                   Run      Stimulus and checks
====================== ======== ===============================================
fill_held_head, banks  cold     ``row_ready`` low: seven rows of a hit command
0 to 7                          spend the credits and the eighth waits at the
                                head, in next use of its bank; a command
                                behind it misses tiles in two tile rows, one
                                in the held bank. Each of the four beats on
                                the held bank waits exactly four cycles.
fill_stream            cold     six queued rows stream through bank 0 once
                                ``row_ready`` rises; the beats are let go as
                                they start. The first beat waits four cycles,
                                and one row leaves one cycle late (no row at
                                the edge five after the write).
fill_second_slot       cold     width 1040, x = -19 at the top edge: three
                                two-slot rows stream through bank 0, with the
                                beats let go 0 and 1 cycles after ``row_ready``
                                rises. The write falls once before a first
                                slot and once between the two slots of a row
                                (R2-2); rows equal the model.
fill_eight_banks       cold     width 1048, offset 1008: one row pair misses
                                tiles 64, 65, 2 and 3 in tile rows 2 and 3,
                                eight misses on eight banks, beats returned
                                interleaved, banks 0 to 2 held. Beats seen on
                                every bank; those on held banks wait exactly
                                four cycles.
fill_reset             reset    reset for two cycles while a beat on a held
                                bank waits (three cycles at seed 1), with a
                                transfer offered on every port; after it the
                                held-head case of bank 1 again gives waits of
                                exactly four cycles.
====================== ======== ===============================================

The unit benches test the ECO 1 RTL as given in the table below.

================= ============================================================
Bench             ECO 1 checks
================= ============================================================
back end          The data banks are the design's ``rfe_dbank``. Each beat's
(rfe_back_tb)     wait is counted from the bank's request and claim and may
                  not exceed four cycles (``FIGURE fill_wait_max``). Each read
                  register is checked against the line that the lookup named.
                  ``eco_claim``: 60 random commands, then three two-slot rows
                  (width 1040, x = -19) streaming through bank 0 with the
                  beats of a bank 0 miss let go 0 to 3 cycles after the
                  credits return; a claim must fall between a row's two
                  slots, and a beat must take bank 0 after exactly four
                  cycles.
banks, crossbar,  The expected claim follows the ECO 1 rule, with the bench's
output            own age of each request; a second slot waits while its bank
(rfe_data_tb)     is claimed.
================= ============================================================

The results are given in the table below.

====================================== =========================================
Run                                    Result
====================================== =========================================
bench, 12 runs, ECO 1 RTL              all pass; ``fill_wait_max`` 4,
                                       ``fill_ready_low_max`` 4
bench, 12 runs, base RTL               ``cold`` and ``reset`` fail (a beat on
                                       a held bank waits 184 cycles);
                                       ``wrap``, ``backpressure`` and
                                       ``random`` seed 2 fail (``fill_ready``
                                       low at five edges running)
sign-off function checks, ECO 1 RTL    bench 15 of 15; coverage 100% of lines
                                       (747 of 747) and 99.3% of branches
                                       (296 of 298); mutants 30 of 30 caught,
                                       and 19 of 20 in control logic
back-end unit bench, 7 tests, seeds    all pass, in Verilator and in the
1 to 4                                 four-state simulator
bank unit bench, 5 runs                all pass, two-state and four-state
====================================== =========================================

The mutant left standing is in the output stage (``u_out.idle``), which
ECO 1 does not change. Four mutants of the claim logic were drawn, three of
them in the lines that ECO 1 adds, and all four were caught. By hand, a
limit of three cycles, an age that counts through the write cycle and an age
that is held instead of cleared each fail the ``cold`` run. With the beat
never old, ``a_fill_wait`` fails six of the 12 runs. An age without its
reset passes every run: no beat can request in the first three cycles after
reset, and the age clears itself in the first, so no port sees the
difference.

The targeted phase of ``eco_claim`` reaches a claim between two slots only
at a release delay of 0 cycles, and a four-cycle wait only at 0 and 1 cycles
(run r13). It passes because its checks span all four delays. The protocol
model check does not reach the case between two slots at its size, so the
bench's ``fill_second_slot`` case is the test that covers it.

13.5 Estimated gate change
--------------------------

The ECO 1 RTL and the base RTL were synthesised with the project's synthesis
script at SS, in the same conditions. The counts are given in the table
below.

=============================== =========== =========== =========
Count (synthesis, SS)           Base        ECO 1       Change
=============================== =========== =========== =========
cells                           48,019      48,107      +88
flops                           11,326      11,342      +16
cells in the eight data banks   1,450       1,494       +44
=============================== =========== =========== =========

Half of the change in the total lies outside the data banks, in units that
ECO 1 does not touch (the crossbar gains 234 cells and issue loses 102),
because synthesis restructures them. In the routed database the change is
made by hand, on the nets that the base already has. In the base netlist the
claim's next state and ``rst | ~wr_req | claim`` are single nets in every
bank, each with one load. A synthesis that merges the latter into a larger
gate leaves it to be rebuilt with one more cell. Each bank takes two scan
flops on the claim flop's clock leaf and chain, and eight gates, as given in
the table below.

=========================== ==================================================
New cell                    Function
=========================== ==================================================
fill_age[1:0]               two scan flops, inverted outputs ``a1n`` and
                            ``a0n``
NOR2                        ``old = ~(a1n | a0n)``
INV                         ``young = ~old``
INV                         ``~d0``, with ``d0`` the base claim next state
OAI21                       new claim next state ``~((n | young) & ~d0)``,
                            that is ``d0 | (~n & old)``, with
                            ``n = rst | ~wr_req | claim``
NOR3                        ``waits = ~(n | d0 | old)``
AND2                        ``fill_age[0]`` next state ``waits & a0n``
NAND2, AND2                 ``fill_age[1]`` next state ``waits & ~(a1n & a0n)``
=========================== ==================================================

That is 80 to 88 cells for the eight banks, within the 300 that an ECO may
add, before any buffer or hold cell that the repair adds. No placed cell
needs to move.

13.6 Sign-off
-------------

ECO 1 is made by ``eco/eco1.patch``, which make applies to a copy of the
RTL, bench and model, and by the scripted stage ``flow/eco1.tcl`` on a copy
of the routed base. Its sign-off against the requirements' ECO limits is
given in the table below, from run r30 on the mended tracker's layouts,
each signed off with ``--record``. The first layout of ECO 1 gave SIGNOFF
PASS in run r10, and with the release bars in release run r12.

============================= ================= ================== ===================
Figure                        Limit             Base (r30)         ECO 1 (r30)
============================= ================= ================== ===================
verdict                       SIGNOFF PASS      PASS, 28 checks    PASS, 29 checks
cells added, moved            at most 300,      \-                 39, 0
                              1,000
macros, pins, clock tree      frozen            \-                 frozen, new flops
                                                                   on existing leaves
proof against the patched RTL equivalent        ``equiv``,         equivalence check
                                                ``rtl`` pass       EQUIVALENT;
                                                                   ``equiv``, ``rtl``
                                                                   pass
setup slack, func SS          at least 0        +36.6 ps           +36.6 ps
hold slack, FF (func, shift)  at least 0        +3.4 ps            +3.4 ps
hold slack, SS (func, shift)  at least 0        +16.5, +16.5 ps    +16.2, +16.2 ps
static drop, worst rail       3%                1.17%              1.17%
M7 reservation                0 shapes on       0                  0
                              reserved tracks
macros against the base       unmoved           \-                 24 of 24
chain flush                   every scan flop   11,434 in 8        11,434
                              on a chain        chains
bench figures                 23, 46, 13 at     23, 46, 12         23, 46, 12;
                              most                                 ``fill_wait_max`` 4
============================= ================= ================== ===================

Section 15 gives ECO 1 again, made in metal only, for an approval that
comes after the base layers are fixed.
