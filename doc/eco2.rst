.. eco2.rst : missing descriptor, the second functional change after netlist freeze

14. Missing descriptor (ECO 2)
==============================

A command may name a reference slot that holds no enabled descriptor. ECO 2
makes such a command return rows of zeros without any tile read or miss, and
sets a sticky flag that the next acknowledgement reports in status bit 0
(``row_sb[4]``). The base design carries the hooks: the footprint holds the
slot's enable bit (``fp.slot_en``), the row queue takes entries that read no
tile, as acknowledgements use, and the crossbar drives every lane of such an
entry to zero. The change lies in the front end and the splitter. Every
register of the base keeps its name.

14.1 Behaviour
--------------

A slot is missing when the enable bit of its descriptor is clear. That is
the case for a slot that no descriptor packet has loaded since reset, since
reset clears every descriptor, and for a slot loaded by a descriptor packet
with ``enable`` = 0. A descriptor with ``enable`` = 1 is never missing, even
with a width or height of 0: its columns and rows clamp to 0 as in the base
design (Reference fetch engine: interface, section 5).

The enable bit that counts is the one in force when the command is accepted.
A configuration packet is serialising (interface, section 4): it loads only
after every earlier command's rows have left, so no packet can change the
enable bit between a command's acceptance and its last row. The command
carries the bit from the descriptor select (E1) onwards, like the rest of its
descriptor.

A command to a missing slot is called a missing command below. It behaves as
follows.

- It gives ``nrows`` rows, the count that its size and component give in the
  interface (section 5), in order from row 0 to row ``nrows - 1``.
- Each row carries the row sideband of the interface (section 6): bit 0 low,
  first and last row, row index and identifier. All 32 lanes are 0, so
  ``row_data`` is 0 over its 320 bits.
- No tile is looked up. No miss leaves on ``miss_*``, no tag macro or data
  macro is read, and the valid and replacement bits do not change.
- Each row takes one output credit and one cycle of the row link, as a row of
  hits does.
- It sets the missing-descriptor flag.

Rows of zero samples in the usual count were chosen over no rows at all. The
row link gives each command ``nrows`` rows in order (interface, section 6),
and the interpolation filter counts a command's rows by that rule. With the
usual count it stays in step with the command stream, and the flag tells the
firmware that the samples are void. With no rows it would wait for rows that
never come, or take the next command's rows as this one's.

The flag is reported by the next acknowledgement. That is the
acknowledgement of the first configuration packet, of any opcode, accepted
after the missing command. It carries status bit 0 = 1 and clears the flag.
An acknowledgement with no missing command between it and the previous
acknowledgement, or the reset, carries status bit 0 = 0. Status bits 3:1
stay 0.

The cases where a missing command meets another request are settled in the
table below.

=============================================== ==================================================
Case                                            Outcome
=============================================== ==================================================
two or more missing commands before one         the flag stays set; the acknowledgement reports
acknowledgement                                 it once, and the acknowledgement after it reports
                                                0 unless another missing command came between
a descriptor packet loads the slot while a      the packet waits until the command's rows have
missing command to it is in flight              left; the command keeps its zero rows; the
                                                packet's own acknowledgement is the next one and
                                                reports the flag; commands accepted after the
                                                packet read the new picture
a descriptor packet clears the enable of a      the command accepted before the packet reads its
slot while a command to it is in flight         tiles as in the base design; commands accepted
                                                after the packet are missing
the packet that reports the flag loads a        its acknowledgement reports the flag of the
descriptor with ``enable`` = 0                  commands before it and clears it; the new enable
                                                counts for commands after the packet only
reset between a missing command and the next    the reset clears the flag, as it clears the
acknowledgement                                 command's rows still in the engine; the first
                                                acknowledgement after the reset reports 0 unless a
                                                missing command came after the reset
a command to a loaded slot right behind a       the loaded command's rows follow in order, with
missing command                                 their samples and misses as in the base design
a missing command behind a command whose        its rows leave in order after the earlier rows;
tiles miss                                      they wait in the row queue like any row
=============================================== ==================================================

Right after reset every slot is missing. In the ECO 2 design the
interface's rule for the reset descriptor (section 5: at width 0 every column
and row is 0) holds for a descriptor loaded with ``enable`` = 1 and width 0.
A command sent before any descriptor packet gives zero rows and sets the
flag.

14.2 RTL change by unit
-----------------------

The changes by unit are given in the table below.

=============== ==============================================================
Unit            Change
=============== ==============================================================
rfe_cmd         new register ``missing_flag``; the footprint's status field
                takes it (``fp.status[0]``); the footprint of a missing
                command keeps one piece (``fp.piece1`` = 0)
rfe_split       new field ``missing`` in the command register; the lookup of
                a missing command is marked ``ack`` and reads no tile; a
                missing command takes no lane map entry
rfe_xbar        none: the ``ack`` bit of an entry already makes every lane a
                zero lane at E8 and keeps the entry from freeing a lane map
                entry (comment only)
rfe_issue,      none: an entry that reads no tile already waits on no tracker
rfe_tag,        entry, reads no bank and takes one output credit
rfe_mtrk,
rfe_out
rfe_pkg         comments only
=============== ==============================================================

The registers that ECO 2 adds or changes are given in the table below. The
signals on the right are those of the base RTL: ``e1_go`` (E1 to E2),
``in_go`` (E0 to E1), ``fp_take`` (footprint into the splitter), ``step``
(lookup register loads), ``cur_valid`` and ``rst``. ``missing_flag`` and
``cur_command.missing`` are new; the others exist in the base.

==================================== ===== ====== ==================================================
Register                             Bits  Reset  Next state
==================================== ===== ====== ==================================================
``u_cmd.missing_flag``               1     0      at ``e1_go``: ``~e1_q.ack & (missing_flag |
                                                  ~e1_q.slot_en)``; else held
``u_cmd.fp.status[0]``               1     none   ``missing_flag`` at ``e1_go`` (0 in the base)
``u_cmd.fp.piece1``                  1     none   ``piece1 & e1_q.slot_en`` at ``e1_go``
``u_split.cur_command.missing``      1     none   ``~fp.ack & ~fp.slot_en`` at ``fp_take``
``u_split.lk.ack``                   1     none   at ``step``: ``ack | missing`` of the command
``u_split.lk.col_valid``             4     none   at ``step``: 0 when ``ack | missing``
``u_split.map_count``,               6     0      lane map allocation ``fp_take & ~fp.ack &
                                                  fp.slot_en``
``alloc_idx``, ``stage1_valid``
==================================== ===== ====== ==================================================

With one piece, no row of a missing command needs a second issue slot, so
the splitter makes one lookup a row with no change to its halves, position
or ``two_halves``. The ``missing`` field leads the command register's fields,
so that every other field keeps its bit position and its register name.

The descriptor enable bits (``desc_entry.enable``, eight), ``e1_q.slot_en``
and ``fp.slot_en`` stand in the base RTL unchanged. The base netlist has none
of these ten flops, because nothing read them, and synthesis dropped them. In
the ECO 2 netlist they return under their RTL names.

Zero samples are forced at one point: the ``ack`` bit of the lookup register.
The crossbar turns every lane of an ``ack`` entry into a zero lane where it
reads the lane map (E7 to E8), so no per-lane or per-sample logic and no new
wide register is added. A missing command's rows are one-slot rows, so each
row's lanes are written whole on its last slot.

14.3 Outcome at the ports
-------------------------

The row sideband of an acknowledgement changes as given in the table below.
The row replaces the one for bits 7:4 in the sideband table of the interface
(section 6).

======= ========================== ============================================
Bits    Row                        Acknowledgement
======= ========================== ============================================
7:4     row index bits 4:1         status: bit 4 (status bit 0) is the
                                   missing-descriptor flag, bits 7:5 are 0
======= ========================== ============================================

Where a missing command meets other requests on a shared resource, the
outcome is given in the table below. It adds to the table of the interface
(section 8).

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
a missing command and a miss of an earlier  the missing command sends no miss;
command on the same tile                    the earlier miss completes as in
                                            the base design
a missing command's rows and a fill write   the rows read no bank, so they
on any bank                                 never meet a fill claim
a missing command and the lane map table    no entry is taken; a missing
                                            command still waits at the
                                            splitter while all four entries
                                            are in use, as any command does
a missing command's rows and the output     one credit a row, in order with
FIFO                                        every other row and
                                            acknowledgement
=========================================== ==================================

The figures of the table below were measured on the ECO 2 RTL (bench, 12
runs, Verilator 5.046, ``RFE_READS`` = 3).

==================================== ========= ===============================
Quantity                             Value     Run
==================================== ========= ===============================
luma16_cycles (hits)                 23        ``workload``
luma16_shared_cycles (hits)          46        ``workload``
first_row_latency (hits)             12 edges  ``workload``
cycles of a 16 x 16 luma missing     23        ``reset``, case
command on the row link, back to               ``missing_descriptor``
back
first row of a missing command,      11 edges  ``reset``, case
idle engine                                    ``missing_descriptor``
==================================== ========= ===============================

14.4 Tests
----------

The reference model gives a missing command its zero rows and no tile, keeps
the flag, and puts it into the next acknowledgement's sideband. The bench
compares every row and acknowledgement with the model, so every run checks
the change wherever a command names a missing slot: the ``reset`` run sends
commands before any descriptor, and the ``random`` runs load descriptors
with a random enable bit. A miss for a tile that no pending command reads
fails the run, so a miss of a missing command fails.

The directed case ``missing_descriptor`` runs at the end of the ``reset``
run, so the bench keeps its 12 runs. Besides the model, it checks each
result against this section: the status of each acknowledgement, the row
count of each command, that no row of a missing command has a nonzero lane
and that some row of a loaded command has one. Its steps are given in the
table below.

================================ ==============================================
Step                             Stimulus and checks
================================ ==============================================
reset                            a reset of 2 cycles; the packet after it
                                 reports 0
never loaded                     16 x 16 luma to slot 4, then two packets: 23
                                 zero rows, no miss, status 1, then 0
enable clear                     slot 6 loaded with ``enable`` = 0 at width
                                 1040 with wraparound; 16 x 16 luma at x = -19,
                                 whose rows would take two issue slots, and an
                                 8 x 8 chroma command: 23 and 11 zero rows, no
                                 miss; its own acknowledgement 0, the next 1,
                                 the one after 0
unloaded before loaded           missing and loaded commands back to back,
                                 luma and chroma: zero rows, then rows with
                                 samples; status 1
two before one acknowledgement   two missing commands, then two packets:
                                 status 1, then 0
loaded in flight                 a missing command to slot 5 with ``row_ready``
                                 low for 30 cycles, the descriptor packet for
                                 slot 5 right behind it, the same command
                                 again: 23 zero rows, status 1 in the
                                 descriptor's acknowledgement, 23 rows with
                                 samples, then status 0
reset after the rows             a missing command, its rows gone, a reset of 1
                                 cycle: the packet after it reports 0
reset with rows in flight        a missing command with ``row_ready`` low, a
                                 reset of 2 cycles 20 cycles later: 0; a
                                 missing command after the reset: status 1
burst                            six 16 x 16 luma missing commands back to
                                 back (half of them at the two-slot wrap
                                 positions), ``row_ready`` high: at most 23
                                 cycles each, no miss
first row                        a luma and a chroma missing command on an
                                 idle engine: first row at most 13 edges after
                                 acceptance
enabled, zero size               every slot loaded with ``enable`` = 1 and
                                 width and height 0, luma and chroma commands:
                                 every column and row 0, read from the fabric
                                 as in the base design; status 0
================================ ==============================================

The front-end unit bench (``rfe_front_tb``) expects, for a missing command,
one lookup a row marked ``ack``, with the row's sideband and no tile, and no
lane map, and the flag in the next acknowledgement's lookup. Its
reset-descriptor run also loads two slots with zero-size enabled descriptors,
and a new run ``missing descriptor`` sends 16 x 16 luma and 8 x 8 chroma
commands at wrap positions to a slot loaded with ``enable`` = 0 and to a
loaded slot of the same geometry, between packets.

The results are given in the table below.

========================================== =====================================
Run                                        Result
========================================== =====================================
bench, 12 runs, ECO 2 RTL and model        all pass
bench, 12 runs, ECO 2 RTL at               all pass; figures 23, 46 and 12, case
``RFE_READS`` = 4                          figures 23 and 11
bench of the ECO 2 design on the base RTL  ``reset``, ``random`` seeds 1 and 2
                                           fail (misses for commands without a
                                           descriptor, samples in zero rows)
bench of the base design on the ECO 2 RTL  ``reset``, ``random`` seeds 1 and 2
                                           fail (zero rows where the base
                                           design gives samples)
front-end unit bench, Verilator            seeds 1 to 3 pass (20,990 lookups
                                           and 1,229 lane maps at seed 1);
                                           seeds 1 and 2 at ``RFE_READS`` = 4
                                           pass
front-end unit bench, four-state           seed 1 passes
simulator
sign-off function checks (lock, design,    all pass: lines 100 % (746 of 746),
bench, coverage, mutants)                  branches 99.3 % (296 of 298),
                                           mutants 30 of 30 and 19 of 20 (the
                                           survivor, ``~skid_valid`` of the
                                           output stage's idle term, survives
                                           on the base design too)
========================================== =====================================

The back-end and bank unit benches were not run, since the logic of their
units is unchanged.

The bench was also run on altered ECO 2 RTL. It fails on each alteration
given in the table below.

============================================ ==================================
Alteration                                   Failing runs
============================================ ==================================
lookup ``ack`` without ``missing``           ``reset``, ``random`` 1 and 2
``col_valid`` kept for a missing command     ``reset``, ``random`` 1 and 2
second piece kept for a missing command      ``reset`` and ``random`` 2
                                             (assertion ``ack_one_slot``)
``missing`` never set in the splitter        ``reset``, ``random`` 1 and 2
lane map entry taken by a missing command    ``reset``, ``random`` 1 and 2
flag not cleared by an acknowledgement       all 12
flag not reported (status 0)                 ``reset``, ``random`` 1 and 2
flag without reset                           ``reset``, ``random`` 1 and 2
flag kept by an acknowledgement whose slot   ``reset``, ``random`` 1 and 2
field names a missing slot
============================================ ==================================

With the ``ack_one_slot`` assertion taken out, the second-piece alteration
fails the ``reset`` run on the burst step (46 cycles a command).

The protocol model check (Reference fetch engine: protocol model check)
leaves configuration packets and acknowledgements out. A missing command adds
no tracker entry, miss or fill, so the models stand as they are.

14.5 Estimated gate change
--------------------------

The ECO 2 RTL and the base RTL were synthesised with the project's synthesis
script at SS, in the same conditions. The counts are given in the table
below.

=============================== =========== =========== =========
Count (synthesis, SS)           Base        ECO 2       Change
=============================== =========== =========== =========
cells, macros included          48,019      48,129      +110
flops                           11,326      11,338      +12
cells in ``u_cmd``              4,622       4,573       -49
cells in ``u_split``            7,272       7,137       -135
cells in ``u_xbar``             15,287      15,580      +293
=============================== =========== =========== =========

The change of the total says little of the change itself: synthesis
restructures units that ECO 2 does not touch (the crossbar by 293 cells,
issue by 82). The twelve new flops are exactly those of section 14.2, under
their RTL names. In the routed database the change is made by hand, on nets
that the base already has. The hand change was applied to the base
synthesised netlist and proved equal to the ECO 2 RTL by the equivalence
checker (registers free, from a reset of two cycles, 85 s). A comparison of
every register's next state with the netlist synthesised from the ECO 2 RTL,
over 3,072 random patterns, found no difference among the 11,338 registers
and 2,304 macro input pins. Its cells are given in the table below.

=============================== ============================================
New cell                        Function
=============================== ============================================
8 flops                         descriptor enable of each slot, on the
                                slot's gated clock beside the other 30
                                descriptor bits
AND2                            their next state ``in_q[33] & ~rst``
7 AO22                          enable of the slot named by ``in_q[64:62]``,
                                selected from the flops' inverted outputs
flop, AOI22                     ``e1_q.slot_en``: ``in_go`` ? selected enable
                                : held
flop, AOI22                     ``fp.slot_en``: ``e1_go`` ? ``e1_q.slot_en``
                                : held
flop, 2 INV, 2 AND2, NOR2,      ``missing_flag``
AO22
AOI22                           ``fp.status[0]``: ``e1_go`` ? flag : held; it
                                replaces the base's hold-or-clear gate
NAND2                           ``fp.ack | fp.slot_en``
flop, AOI22                     ``cur_command.missing``
NAND2, AND2                     ``fp.piece1`` next state, cleared when
                                ``e1_go & ~e1_q.slot_en``
OR2                             lane map allocation: ``~alloc | ~fp.slot_en``;
                                the two loads of the base's ``~alloc`` net
                                move to it
AO22, NOR2, OR2                 ``missing`` of the command in the splitter,
                                qualified by ``step``, and its complement
OR2, 4 AND2                     ``lk.ack`` and ``lk.col_valid`` next states
=============================== ============================================

That is 42 cells added (12 flops and 30 gates) and one removed, within the
300 that an ECO may add, before any buffer or hold cell that the repair
adds. Besides the new cells, the change rewires the D pins of seven flops
(``fp[197]``, ``fp[60]``, ``lk[77]`` and ``lk[39:36]``) and the two loads of
one net. The four new flops on ``core_clk`` are to join existing leaves, and
the eight enable flops the leaves of their descriptors' clock gates; all
twelve are to join existing chains.

The gates on ``lk.ack`` and ``lk.col_valid`` follow the lookup register's
load select (``step``), which ends in the tracker's stall. They add one gate
on that path to five of the 78 bits of the lookup register. Timing after the
change was not analysed.

14.6 Sign-off
-------------

ECO 2 is made by ``eco/eco2.patch``, which make applies to a copy of the
RTL, bench and model, and by the scripted stage ``flow/eco2.tcl`` on a copy
of the routed base. Its sign-off against the requirements' ECO limits is
given in the table below, from run r30 on the mended tracker's layouts,
each signed off with ``--record``. The first layout of ECO 2 gave SIGNOFF
PASS in run r10, and with the release bars in release run r12.

============================= ================= ================== ===================
Figure                        Limit             Base (r30)         ECO 2 (r30)
============================= ================= ================== ===================
verdict                       SIGNOFF PASS      PASS, 28 checks    PASS, 29 checks
cells added, moved            at most 300,      \-                 58, 3
                              1,000
macros, pins, clock tree      frozen            \-                 frozen, new flops
                                                                   on existing leaves
proof against the patched RTL equivalent        ``equiv``,         equivalence check
                                                ``rtl`` pass       EQUIVALENT;
                                                                   ``equiv``, ``rtl``
                                                                   pass
setup slack, func SS          at least 0        +36.6 ps           +36.5 ps
hold slack, FF (func, shift)  at least 0        +3.4 ps            +3.1 ps
hold slack, SS (func, shift)  at least 0        +16.5, +16.5 ps    +16.5, +16.5 ps
static drop, worst rail       3%                1.17%              1.17%
M7 reservation                0 shapes on       0                  0
                              reserved tracks
macros against the base       unmoved           \-                 24 of 24
chain flush                   every scan flop   11,434 in 8        11,443, lengths as
                              on a chain        chains             the stage counted
bench figures                 23, 46, 13 at     23, 46, 12         23, 46, 12
                              most
============================= ================= ================== ===================

On the mended tracker's base the stage added 58 cells, moved 3, removed 33
and resized 7; 9 of its 12 registers are new flops and 3 are former spare
flops (run r30). On the first base it had copied 52 cells from the
structure of the patched netlist and added one repair buffer besides its
12 registers, 65 cells in all (run r12).
That is more than the 30 gates that section 14.5 estimates, and within the
300 that an ECO may add. Section 15.5 shows that ECO 2 would not fit the
spare cells left after ECO 1 in metal only.
