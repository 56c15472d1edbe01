============================================
Reference fetch engine: protocol model check
============================================

.. Banner: model_check.rst, Murphi models of the miss and fill protocol

1. Models
=========

The miss and fill protocol and the tag pipeline that reads and writes its
state are checked with two Murphi models. The models are checked with rumur
and hold only the smallest size at which requests collide. ``make model``
builds and runs them outside CI. Each verifier is
compiled with ``-O2 -mcx16``, runs on two threads and fails on any error or on
a run longer than five minutes. Fields of idle entries and registers are
undefined, so that idle states compare equal.

The table below lists the models.

==================== ======================================================
Model                Holds
==================== ======================================================
rfe_fabric.m         Messages between the engine and the memory fabric.
                     The engine has a tracker with 2 entries, one bank with
                     one set of 2 ways, 3 tiles and a queue of 2 rows. The
                     fabric accepts misses and returns 4 beats for each in
                     any order, with the beats of different misses
                     interleaved. One reset clears the engine and the
                     fabric's outstanding misses. A beat already offered on
                     the fill link stays there through the reset. A beat for
                     a free entry is dropped.
rfe_pipeline.m       The tag pipeline cycle by cycle. It holds the tag read
                     at E4, compare and allocate at E5, tracker entries,
                     valid and replacement bits, holds, the miss queue, the
                     row queue with in-order issue, the fill buffer, the
                     one-cycle-ahead fill claim and the bank. Completion on
                     the fourth write is seen by the lookup at E5 and by
                     queued rows in the same cycle. A two-slot row is looked
                     up in two halves and issues its slots back to back, and
                     the second slot waits on a claimed bank. Size: one bank,
                     one set, 2 ways, 3 tiles, 2 tracker entries, a queue of
                     2 rows and a fill buffer of 4 beats.
rfe_pipeline_eco1    rfe_pipeline.m with ``ECO1`` true, made by model.mk.
                     A beat that has waited the limit claims its bank
                     whatever the next slot uses.
==================== ======================================================

A message or a write that a state does not expect is an assertion failure.
Examples are a beat for an entry whose miss has not left, a second beat for
one line, a second miss for an entry that the fabric still serves and a fill
write for a free entry.

2. Properties
=============

Both models check the properties in the table below.

============== ==============================================================
Property       Check
============== ==============================================================
ownership      A tile sits in at most one way. A busy entry owns exactly one
               way, which is pending with the entry's tile. No two entries
               serve one tile. A waiting row names a busy entry of its tile.
data           A row reads a way only when all four of its lines were
               written since the way was allocated, each with the row's
               tile.
order          Rows leave in order (fabric model: sequence numbers). In the
               pipeline model, a second slot follows its own first slot with
               no other row between them, and in the base design with no
               cycle between them.
deadlock       Fabric model: from every state after the reset the engine can
               drain (liveness). Pipeline model: no state from which every
               step leads back to itself.
============== ==============================================================

The pipeline model also checks the properties below.

- A lookup never uses a tag read of a way written in that cycle or the one
  before. The tag macro returns an unknown value for a read that meets a
  write.
- One lookup compares and at most one way is allocated per cycle. A
  two-slot row is looked up in two halves on consecutive cycles.
- No way is evicted while held (DR-8).
- No bank is read and written in one cycle.
- No miss is sent for a tile that is resident or already pending.
- The fill buffer never overruns.

3. Runs
=======

The runs of ``make model`` gave the figures in the table
below (two threads, rumur 2025.02.02, gcc 12).

==================== ============ ============ =======================
Run                  States       Time (s)     Result
==================== ============ ============ =======================
rfe_fabric           22,375       0.5          no error
rfe_pipeline         14,510,951   173          no error
rfe_pipeline_eco1    7,463,387    89           no error
==================== ============ ============ =======================

The ECO 1 run gives no evidence for the second review's case 2 (section 6).

4. What the models leave out
============================

- More than one bank or set. Every row of the pipeline model uses the one
  bank, so next-use is one bit.
- Configuration packets, the invalidation by a descriptor packet and the
  acknowledgement path.
- The crossbar, the output stage and output credits. ``row_ready`` is held
  high in the pipeline model, so a credit is always free.
- Backpressure on the miss link in the pipeline model. A miss leaves in the
  cycle after its allocation. The fabric model has free miss-link timing.
- Reset in the pipeline model.
- Line identity in the pipeline model. Rows read every line and beats come
  in any order, so a fill is counted in beats. The fabric model keeps lines.
- The west-edge input register, which is merged into the fill buffer.
- Livelock in the pipeline model, where only stuttering deadlock is checked.
- In the ECO 1 run, the four-beat fill buffer and the four-cycle limit. The
  run uses two beats and a one-cycle limit, because the full figures ran past
  five minutes.
- The queue of 3 rows. It ran past five minutes (25 million states after
  300 s, unfinished) and was cut to 2.

5. Decisions
============

Each decision below is a rule that the RTL must follow.

=== ==========================================================================
ID  Rule
=== ==========================================================================
M1  After a reset, ``fill_ready`` is high no later than ``cmd_ready``. A
    beat's entry is checked against the tracker in the cycle in which the
    beat is accepted, and the beat is dropped if the entry is free then. A
    beat held on the fill link through the reset is therefore dropped before
    any entry can be allocated (CE-1).
M2  Next-use is asserted only for a slot that can issue in the next cycle.
    That is the pending second slot, or the next head row when every tile is
    resident or completes in this cycle. A head row that waits on a fill
    never blocks the claim (CE-2).
M3  A tag write masks the read of its own way only. A lookup within two
    cycles of a write takes that way's tile from the pending allocation and
    still uses the macro output of the other way. The tag macro's model must
    keep the unwritten half of a word readable during a masked write (CE-3).
M4  A two-slot row enters the row queue after the compare of its second
    half. Its first slot issues only when the tiles of both halves are
    resident.
M5  The way of a row's first half is held while its second half is
    compared, so the second tile takes the other way or stalls (DR-8).
M6  A lookup at E5 that matches an entry completing in the same cycle takes
    the hit on the entry's way. A first half waiting in assembly and every
    queued row that waits on the entry turn resident in that cycle. An entry
    freed in a cycle can be allocated from the next cycle on.
M7  While E5 stalls, E4 and the splitter hold. The tag macros are read again
    at the stalled lookup's set in every stalled cycle, because no macro
    output is held across a stall.
M8  The victim is the way named by the replacement bit if it is not held,
    else the other way if it is not held, else the lookup stalls. A hit or
    an allocation points the replacement bit at the other way.
M9  The claim bit set in a cycle means that the fill writes the bank in the
    next cycle. A claim is never set in two cycles in a row, so a bank
    takes at most one fill beat every two cycles. A tile's fill therefore
    takes at least eight cycles at its bank.
M10 ECO 1's wait is counted from the cycle in which the beat is accepted,
    not from the cycle in which it reaches the head of the fill buffer.
    Counted from the head, no beat in the model waited more than two cycles.
M11 A miss allocated in a cycle leaves on the miss link in the next cycle at
    the earliest. Misses leave in allocation order.
=== ==========================================================================

6. Counterexamples
==================

Each counterexample below was found with the decision of the same row set
the other way. The variants are made by editing the constant in a copy
under build/model/. Each one calls for the directed test named in the
table, whose input is in tests/cases/.

==== ==================== ===================================== ========================
ID   Variant              Counterexample                        Test
==== ==================== ===================================== ========================
CE-1 rfe_fabric,          A miss leaves on entry 1 and the      reset_stale_beat
     FILL_OPENS_FIRST     fabric offers one of its beats. The
     false                reset comes with the beat held on the
                          link. A new lookup allocates entry 1
                          before fill_ready rises. The beat
                          then arrives for a busy entry whose
                          miss has not left (145 states).
CE-2 rfe_pipeline,        Two one-slot rows miss. The head row  fill_claim_waiting_head
     NEXT_USE_READY       waits on its fill while next-use,
     false                taken from that head, blocks every
                          claim. The buffer fills, fill_ready
                          falls and nothing moves (deadlock,
                          10,669 states).
CE-3 rfe_pipeline,        One way is allocated while the other  tag_write_other_way
     TRUST_PER_WAY        holds a resident tile. The next
     false                lookup of that tile ignores the whole
                          set's read and sends a miss for a
                          resident tile (4,020 states).
==== ==================== ===================================== ========================

The second review's case 2 is a claim by ECO 1's rule between a row's two
slots. It was not reached. With ``SECOND_SLOT_WAIT`` false and ECO 1 on, the
model found no error (7,463,387 states, 87 s, same size as the ECO 1 run). A two-slot row uses both ways
of its set, so at one set and two ways it is never ready while a fill is
pending in its bank. The case needs a pending fill in another set of the
same bank, which the model leaves out. The directed test
eco1_claim_between_slots covers it on the ECO 1 RTL.
