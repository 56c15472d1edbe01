==================================================================
Reference fetch engine: tag lookup, miss tracker, issue and fill
==================================================================

.. unit_back.rst : tag lookup, miss tracker, row queue, issue and fill path

The back end of the engine takes one lookup per cycle from the splitter,
finds each tile in its tag bank, tracks up to eight missing tiles, and issues
rows to the data banks in order. It takes the edges E3 to E6 of the edge
table in the plan. Four units make it up: ``rfe_tag`` and ``rfe_mtrk``
(north-east corner, at the mouth of the tag macros' pin channels),
``rfe_issue`` (beside them) and ``rfe_fill`` (west edge, beside the
``fill_*`` pins). The miss register of ``rfe_mtrk`` also sits at the west
edge, beside the ``miss_*`` pins.

1. Tag lookup
=============

1.1 Tag banks
-------------

Each of the eight data banks has one tag bank, a ``rfe_tagmem`` around one
32x46 macro with one read and one write port. Word ``set`` holds both ways
of the set, as given in the table below. The spare bits are written as zero
and take part in the compare.

=========== =========================================================
Bits        Content
=========== =========================================================
22:0        way 0: ``{7'b0, tag[15:0]}``
45:23       way 1: ``{7'b0, tag[15:0]}``
=========== =========================================================

The tag, set and bank of a tile are ``tile_tag()``, ``tile_set()`` and
``{tile_y[0], column}`` of the package. A write changes one way of one set
by its write mask. A macro reads at most one set and writes at most one way
per cycle (assertion ``a_one_way``).

1.2 Stages
----------

A lookup passes three stages. The registers of each stage are given in the
table below.

====== ===================== ==================================================
Edge   Stage register        Work in the cycle after the edge
====== ===================== ==================================================
E3     ``lk`` (splitter)     read address and enable of each used tag macro
E4     stage B, ``b_lk``     compare of both ways on each macro's output
E5     stage C, ``c_lk``     valid bits, pending entries, victim, stall, issue
====== ===================== ==================================================

Stage B compares the tag of the lookup's tile with both ways of the word
that each macro returns, at the macro. Only two match bits per column travel
to stage C, with two untrusted-way bits (section 1.3).

Stage C reads the valid and replacement bits, which are flops beside the
macros (8 banks x 32 sets x 2 ways of valid, 8 x 32 of replacement). A way
hits when its match bit, its valid bit and not its untrusted bit are all
high; way 0 wins when both hit.

1.3 Unknown tag reads
---------------------

A tag read is not trusted for a set written at the edge of the read or at
the next edge. Two cases arise, as given in the table below.

=============================================== ============================== ===============================================
Write to the lookup's bank and set              Effect on the read             Handling
=============================================== ============================== ===============================================
at the edge that reads the set (E4)             the written way is unknown     the written way untrusted (``b_coll``)
at the edge that moves the lookup to stage C    the written way has an old tag the written way untrusted
=============================================== ============================== ===============================================

An untrusted way never hits, and the other way of the set is read as stored
(the tag macro returns the unwritten half of a word unchanged). The new tag is
found in the tracker entry that wrote it (section 2.2). A tile that the
written way held has been evicted, so a lookup of it allocates again; no tile
is ever held in both ways of a set.

1.4 Stall
---------

A lookup in stage C that can not enter (section 2.4) stalls. ``lk_ready`` is
low, and stages B and C hold. Because no macro output is held across a
stall, the tag macros read the stage B lookup's sets again at every stalled
edge, so that stage B has a current word when the stall ends. No allocation
and so no tag write takes place in a stalled cycle.

Each tag macro's read clock is gated by ``lk_ren | b_ren`` and its write clock
by stage C's valid bit and column use, both from registers. Both are
supersets of the macro's ``ren`` and ``wen``, which pass the late stall
select and go to the macro's own pins. Over idle cycles a gated macro holds
its last output.

1.5 Valid and replacement bits
------------------------------

The bits change at the edge after the decision, from a register of that
decision. This keeps the stall off their 768 enables. In the cycle between,
the lookup behind sees the victim's way as untrusted, and the tracker entry
holds it.

- Allocation clears the victim's valid bit.
- Completion (section 2.5) sets the valid bit of the entry's way at the edge
  of the fourth write.
- Every tile of an entering lookup sets its set's replacement bit to the
  other way.
- ``cache_inval`` clears every valid bit; the engine is idle then.

2. Miss tracker
===============

2.1 Entry fields
----------------

The tracker has eight entries. An entry's number is the ``fill_id`` of its
fill and the ``entry`` field of its miss. Its fields are given in the table
below.

============ ====== =================================== ==================
Field        Bits   Meaning                             Reset
============ ====== =================================== ==================
valid        1      entry allocated, fill not complete  0
sent         1      the miss has left on ``miss_*``     0
beats        4      lines written to the data bank      0
bank         3      ``{tile_y[0], tile_x[1:0]}``        none (datapath)
set          5      ``tile_set()``                      none (datapath)
way          1      victim way                          none (datapath)
tag          16     ``tile_tag()``                      none (datapath)
============ ====== =================================== ==================

The tile of an entry is rebuilt from bank, set and tag for ``miss_data``.

2.2 Entry states
----------------

The entry states and their transitions are given in the table below.

=========== ============ ============ ============================================== ===============
State       valid        sent         Left by                                        Next state
=========== ============ ============ ============================================== ===============
free        0            \-           allocation by an entering lookup               queued
queued      1            0            transfer of its miss on ``miss_*``             out
out         1            1            the fourth beat written by its bank            free
=========== ============ ============ ============================================== ===============

A fill beat is taken into the fill buffer only for an entry that is out. A
beat for a free or queued entry is accepted on the link and dropped, so that
a late beat after a reset never writes a bank.

2.3 Column decision
-------------------

Each used column of the stage C lookup gets one outcome. A pending match is
an entry that is valid, with the column's bank, set and tag. The outcomes are
given in the table below.

=============== ============== ================================================ =========================
Hit             Pending match  Outcome                                          Way of the column
=============== ============== ================================================ =========================
1               any            resident                                         hit way
0               1              waits on the matching entry                      the entry's way
0               0              allocates an entry and a victim way              victim
=============== ============== ================================================ =========================

A lookup that waits on an entry sends no second miss. A waiting tile whose
entry completes in this cycle counts as resident. A stalled lookup keeps the
compare of its first read, so a column whose entry completes while it is held
is a hit in that entry's way from the next cycle until the lookup enters
(``filled_q`` and ``filled_way_q``, one of each per column), whatever holds
it.

2.4 Victim and holds
--------------------

A way is held when a queued slot reads it, or when a valid entry fills it.
The row queue reports its holds on the stage C lookup's sets (``q_held``);
the tracker adds the holds of its entries. The victim is chosen as follows.

- An invalid way that is not held, way 0 first.
- Otherwise the way named by the replacement bit, if it is not held.
- Otherwise the other way, if it is not held.

The lookup stalls when any of the following holds.

- A column that allocates finds both ways held.
- Fewer entries are free than columns that allocate.
- The row queue is full.

Holders are older than the stalled lookup and reach issue without it, so a
stall always drains. A row's second tile in a set (DR-8) meets the hold of
its first half, which sits in the queue, and takes the other way or stalls.
A first half that issued straight from stage C has already read its line.

2.5 Allocation and completion
-----------------------------

An entering lookup takes the first free entries in column order. At the same
edge it writes the new tag into the victim way, marks the entry queued and
appends its number to the miss queue. The slot waits on every entry that it
allocated or matched.

A beat counts when its bank writes it: at the edge that ends a cycle in
which the bank's ``claim`` is high for the fill buffer's oldest beat. The
entry completes at its fourth counted beat. In that cycle, ``cpl_now`` clears
the entry from every queued slot's wait bits and from the stage C lookup's,
so both see the completion in the same cycle. Each beat of an entry is
written once (assertion ``a_beat_once``).

2.6 Miss queue and miss link
----------------------------

Misses leave in allocation order, from an 8-place queue of entry numbers.
The west-edge register holds one miss at a time. It loads when the register
is empty, or in the cycle after a transfer, which a flop beside the port
reports (``miss_xfer_q``). ``miss_ready`` reaches only one gate before the
``miss_valid`` and ``miss_xfer_q`` flops. The miss link carries at most one
miss every two cycles.

``miss_valid`` is low after every edge that samples ``core_rst_n`` low, and
after the first edge that samples it high.

3. Row queue and issue
======================

3.1 Slots
---------

Every lookup becomes one issue slot. A one-slot row is one slot; a two-slot
row is two slots on consecutive places; an acknowledgement is one slot with
no bank read. A queued slot holds the fields given in the table below.

============= ============================================================
Field         Meaning
============= ============================================================
ack           acknowledgement, no bank read
sb, map_idx   sideband and lane map entry, to the crossbar
slot          0 first, 1 second issue slot of the row
last_slot     the row is complete after this slot
parity        ``tile_y[0]``: north (0) or south (1) bank row
line          tile line
cols          bank columns read
set, way      per column, the data bank address ``{set, way, line}``
wait          entries that the slot waits on
============= ============================================================

The queue has eight places and shifts toward its head, so the head is always
place 0 and needs no select. It never overflows (assertion ``a_queue_room``).

3.2 Issue loop
--------------

The head is place 0, or the stage C lookup when the queue is empty (the
bypass). The head issues in the cycle before E6 when all of the following
hold.

- All its tiles are resident: its wait bits, less ``cpl_now``, are zero.
- None of its banks has ``claim`` high.
- It is a second slot, or an output credit is free.

Issue then drives ``bank_rd_en`` and ``bank_rd_addr`` of its banks and
``iss``, and pops the slot. A second slot is always the next slot in order,
so nothing issues between the two slots of a row; if its bank is claimed
when it is due, it waits and no other slot issues. The output row register
keeps the first slot's lanes meanwhile.

The loop uses only the ready bits of places 0 and 1, a precomputed credit
flag and the claim flops. A ready stage C lookup never stalls while the
queue has room, so the bypass uses ``c_valid`` and ``ns_ready`` and not the
stall decision (assertion ``a_ready_enters``).

3.3 Next use
------------

``bank_next_use`` names the banks of the slot that may issue in the next
cycle: the slot behind the head when the head issues, otherwise the head. It
counts only when that slot is ready. A slot that waits for a fill never keeps
the fill off its bank, which would deadlock. The lookup in stage B is not
counted, so a fill can claim a bank that it reads one cycle later; it then
waits one cycle. The same holds for the second half of a two-slot row while
it is still in stage B, so in the base design a claim can fall between a
row's two slots. The second slot then waits while its bank is claimed, and
no other row issues meanwhile (test ``eco_claim``; with the base claim rule
the random test showed 66 such claims at seed 1, every row correct).

In the low-power revision (``RFE_LP``), issue also drives
``bank_may_read``, the banks that the head may read at the coming edge,
from registers alone: place 0 of the queue when it is valid and waits on
nothing, else the stage C lookup, in both cases only for a second slot or
with a free credit. A head with wait bits set cannot issue in
the cycle that completes its wait, since the last fill beat claims the
head's own bank (assertion ``a_wait_no_go``).
Each bank ORs it with its own ``claim`` to open the clock gate of its
macros (plan, section 6). The assertion ``a_read_may`` holds
``bank_rd_en`` inside ``bank_may_read``.

3.4 Credits
-----------

Issue starts with ``OUT_CREDITS`` (7) credits. A first slot or an
acknowledgement spends one; each ``out_credit`` pulse returns one. Credits
never exceed ``OUT_CREDITS`` (assertion ``a_credits``).

4. Fill path
============

4.1 Input register and buffer
-----------------------------

``fill_*`` is registered at the west edge every cycle; its valid flop takes
``fill_valid & fill_ready``. In the next cycle the beat enters a 4-beat
buffer with its entry's bank, set and way, or is dropped (section 2.2).

``fill_ready`` is a flop, low after every edge that samples ``core_rst_n``
low and after the first edge that samples it high. It is set from the
buffer's count after the current cycle, with room for the beat in the input
register and the beat that may be accepted while ``fill_ready`` is high::

    fill_ready <= (count_next + fill_ready) <= 3

Four beats sent back to back on an empty buffer are all accepted (DR-3); no
accepted beat is lost (assertion ``a_no_overflow``).

4.2 Bank write
--------------

The oldest beat raises ``bank_wr_req`` of its bank and drives
``bank_wr_addr`` (``{set, way, beat}``) and ``bank_wr_data``. These stay
stable until the beat leaves the buffer, at the edge that ends its claimed
cycle. Because the bank's claim register clears itself after one cycle, the
path writes at most one beat every two cycles. ECO 1 adds "or the beat has
waited four cycles" beside the macros; the fill path then supplies one
"beat is old" bit from a counter of the oldest beat's age.

5. Edges from lookup to data macro address
==========================================

The edges of a lookup whose tiles hit, on an idle back end, are given in the
table below. A two-slot row's second lookup follows one edge behind, and its
second slot issues one edge after the first.

====== ========================================================================
Edge   Event
====== ========================================================================
E3     the splitter's ``lk`` register holds the lookup; the tag macros' read
       addresses and enables are driven from it
E4     ``lk_valid & lk_ready``: stage B takes the lookup; each used tag macro
       reads its set; the word is out 240 ps later (typical view, 10% derate)
E4-E5  compare of both ways at each macro; untrusted ways from the write at E4
E5     stage C takes the match bits and untrusted ways
E5-E6  valid bits, pending match, victim and stall; the issue decision drives
       ``bank_rd_en``, ``bank_rd_addr`` and ``iss``
E6     data macros read; a miss writes its tag, its entry and its miss queue
       place; a waiting row enters the queue
E7     valid and replacement bits change for the decision of E5-E6
====== ========================================================================

6. Limits
=========

The following behaviour is by design and is covered by the unit bench.

- A lookup of a tile whose way is being replaced allocates it again (section
  1.3). The unit bench counts misses of resident tiles: none of 401 to 583
  misses in the random test at seeds 1 to 3 (Verilator, run r30).
- The fill path writes one beat every two cycles, and the miss link carries
  one miss every two cycles.
- ``bank_next_use`` does not count the lookup in stage B (section 3.3).

7. Assertions
=============

The assertions of the back end are given in the table below. They run in the
unit bench and in the top-level bench.

==================== ============ ==============================================
Assertion            Unit         Rule
==================== ============ ==============================================
``a_one_way``        rfe_tagmem   one way written per tag macro per cycle
``a_read_gated``     rfe_tagmem   a read only inside the read clock's enable
``a_write_gated``    rfe_tagmem   a write only inside the write clock's enable
``a_read_last_edge`` rfe_tag      stage B compares only on a read of its own
                                  set at the last edge
``a_alloc_free``     rfe_tag      completion sets only an invalid way
``a_inval_idle``     rfe_tag      ``cache_inval`` only when the back end is idle
``a_beat_once``      rfe_mtrk     a beat written once, for an out entry
``a_mq_room``        rfe_mtrk     the miss queue never overflows
``a_no_dup``         rfe_mtrk     no two valid entries hold one tile
``a_no_read_claim``  rfe_issue    no bank read and claim in one cycle
``a_queue_room``     rfe_issue    the row queue never overflows
``a_credits``        rfe_issue    credits never exceed ``OUT_CREDITS``
``a_slot_order``     rfe_issue    a second slot issues right after its first
``a_ready_enters``   rfe_issue    a ready lookup never stalls with room
``a_ready_wait``     rfe_issue    ``ns_ready`` agrees with the wait bits
``a_no_overflow``    rfe_fill     the fill buffer never overflows
``a_claim_req``      rfe_fill     a claim only where a beat requests the bank
==================== ============ ==============================================

8. Unit bench
=============

``tb/unit/rfe_back_tb.sv`` wires the four units as in the top and stands in
for the splitter, the data banks (with their claim rule), the output credits
and the memory fabric. Every bank write is checked against the fabric's
line, and every bank read against the tile line that the lookup named, both
by a signature of (slot, component, tile_x, tile_y, line). A shadow of the
tag writes checks that each read way still holds the named tile, which fails
on a broken hold. The fabric checks that no miss names a pending entry or a
pending tile. A watchdog fails a run with no issue for 4,000 cycles. After
reset no control output may be unknown.

The runs are given in the table below (``+test=NAME +seed=N``).

========== =====================================================================
Test       Stimulus
========== =====================================================================
random     60 random commands in a small region (slots 0-2, both components,
           far columns in the same sets), a quarter with a second piece in the
           first tile's bank column; fabric latency 0-30 cycles, beats in any
           order, random ``miss_ready``, fill gaps and credits
zero       as random, zero-latency fabric, ``miss_ready`` and credits always
full       40 commands of far tiles: the tracker fills and lookups stall
stream     a luma command of 23 rows, cold then warm, with one piece and with
           two pieces in one bank; prints the warm figures
dr8        tile 64, then tile 32, then 23 rows reading tiles 63, 64 and 0
           (width 1040; 64 and 0 share bank and set)
reset      reset for 4 cycles with misses outstanding; the fabric then returns
           the old beats, and 30 commands follow
eco_claim  the claim rule of ECO 1 (a beat that has waited four cycles claims
           regardless of next use) on 60 random commands, then the DR-2 row
           (width 1040, x = -19) with an aged claim on bank 0 right after the
           first slot; checks that the second slot waits and that no bank is
           read and claimed in one cycle
========== =====================================================================

Seven tests at seeds 1 to 6 pass in the four-state simulator, and at seeds 1
to 4 in Verilator (run r30). The warm stream figures of both simulators are
given in the table below (func mode, 1 slot per cycle is the limit).

========================================= ========= =========
Figure                                    Measured  Limit
========================================= ========= =========
luma16_cycles (23 one-slot rows)          23        23
luma16_shared_cycles (23 two-slot rows)   46        46
lookup_to_issue (edges, one-slot row)     2         2
luma16_shared_lookup_to_issue (edges)     2         2
========================================= ========= =========

The bench was checked on altered RTL. It fails on each alteration given in
the table below.

======================================== ==========================================================
Alteration                               Failing check
======================================== ==========================================================
holds ignored in the victim choice       shadow check (way holds another tile), ``a_alloc_free``
untrusted ways trusted                   shadow check on random, zero and reset
``bank_next_use`` counts unready slots   watchdog (deadlock) on every test
``fill_ready`` without room in flight    ``a_no_overflow``
no read again of a stalled stage B       unknown control output, shadow check (four-state only)
======================================== ==========================================================

The completion mask on the stage C lookup's wait bits is doubled by the
queue's own clearing, so its removal passes the bench.
