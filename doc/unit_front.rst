==================================================================
Reference fetch engine: command front end and footprint splitter
==================================================================

.. unit_front.rst : command front end and footprint splitter

The front end takes commands and configuration packets from the command link,
holds the reference descriptors and the subpicture layout, and turns each
command into a self-contained footprint. The splitter turns each footprint
into one lookup per row (two for a row that needs two issue slots) and writes
the command's lane map into the crossbar's map table. The two units are
``rfe_cmd`` and ``rfe_split``. They sit in the north-east corner beside the
tag macros, below the ``cmd_*`` pins, and take the edges E0 to E3 of the edge
table in the plan.

1. Command front end
====================

1.1 Input register and ready
----------------------------

The input register holds the opcode, the identifier and bits 65:0 of the
command word. Reserved bits are not stored. ``cmd_ready`` is a flop that is
high only for a cycle in which the input register is empty, so the register
captures ``cmd_data`` whenever ``cmd_ready`` is high. ``cmd_valid`` and
``cmd_data`` each pass one gate before their flops.

``cmd_ready`` takes ``core_rst_n`` directly and the registered reset as well.
It is low after every edge that samples ``core_rst_n`` low and after the first
edge that samples it high. A word taken on the edge that first samples reset
low is cleared by the registered reset one edge later. The link accepts at
most one word every two cycles, which is enough because the splitter spends
at least four cycles on every command.

1.2 Configuration packets
-------------------------

A packet waits in the input register until the E1 and E2 registers are empty
and ``engine_idle`` is high. On that edge it loads its flops, and its
acknowledgement moves into E1 and then down the footprint stream like a
command. ``engine_idle`` stays low while the acknowledgement is in the
engine, so a second packet waits until the first one's acknowledgement has
left on the row link. Packets that follow a command never change it, because
the command has left E1 with its descriptor and bounds before the packet
loads.

At the ports the wait shows on the command link alone: the word behind a
packet transfers no earlier than the second edge after the edge at which the
last row or acknowledgement of the words before the packet left on
``row_*``. The packet loads at an edge after that one, and ``cmd_ready``
rises at the load. The packet wait bench (``tb/rfe_pkt_wait_tb.sv``, ``make
bench-pkt-wait``) checks this at every word behind a packet, in runs that
hold the last row of each command or each acknowledgement on ``row_*`` for
40 cycles, keep ``row_ready`` high, or draw it at random, and checks every
row and acknowledgement against the reference model.

The flops loaded by packets are listed in the table below. Each descriptor
and each subpicture entry is one enabled register group behind its own clock
gate (``rfe_icg``), 24 gates in all.

=================== ======= ============================== =============================
Register            Bits    Loaded by                      Reset
=================== ======= ============================== =============================
descriptor (x8)     31      opcode 1 naming the slot       zero; the gate opens in reset
subpicture (x16)    42      opcode 2 naming the entry      none (datapath)
layout size         5       opcode 2, above 16 taken as 16 zero
``inval``           1       opcode 1, one-cycle pulse      zero
=================== ======= ============================== =============================

A subpicture entry stores ``left8``, ``top8`` and the exclusive ends
``left8 + width8`` and ``top8 + height8`` (11 bits each), so that the search
compares without adding. The ``inval`` pulse is high in the cycle after the
descriptor load and clears every valid bit of the cache in the tag unit.
Commands behind the packet reach the tag lookup at least two edges later.

1.3 Decode, descriptor select and search (E1)
---------------------------------------------

Between E0 and E1 the front end selects the slot's descriptor and searches
the subpicture layout. Entry ``e`` holds the block when ``e`` is below the
layout size and the block's luma position, in units of 8 luma samples, lies
in ``[left8, left8 + width8)`` and ``[top8, top8 + height8)``. The chroma
position is doubled before the division, which is ``blk_x >> 2`` for chroma
and ``blk_x >> 3`` for luma. The lowest entry that holds the block is taken.

In parallel, three-input sums give the first and last footprint column
(``blk_x + mv_x - 3`` and ``blk_x + mv_x + w_m1 + 4`` for luma, ``- 1`` and
``+ w_m1[2:0] + 2`` for chroma) and the first row. These sums use 16 bits
with sign: a last column reaches 16,401. The picture's last column and row,
the wrap offset ``O``, ``O - 1`` and ``W - O`` are formed from the selected
descriptor in component units (times 8 for luma, times 4 for chroma).

1.4 Bounds and pieces (E2)
--------------------------

The bounds are those of the subpicture found, converted to the component,
or else ``[0, W - 1]`` and ``[0, H - 1]``. Columns wrap when no subpicture
holds the block and ``4 <= wrap8 <= width8``.

The columns of a row are split into at most two pieces. Each piece is a run
of raw columns that is clamped to ``[left, right]``: column ``j`` below
``piece0_cols`` is ``clamp(piece0_base + j)`` and every later column is
``clamp(piece1_base + j)``. A wrapping picture is at least 32 luma samples
or 16 chroma pairs wide and a footprint at most 23 columns, so a footprint
crosses at most one picture edge. The cases are given in the table below,
with ``x0`` and ``x1`` the first and last raw column.

=============================== ============== ============== ================ ==================
Case                            Piece 0 raw    Piece 1 raw    ``piece0_cols``  ``piece1_base``
=============================== ============== ============== ================ ==================
no wrap, or inside the picture  x0 .. x1       none           ncols            \-
wrap, x1 < 0                    x0+O .. x1+O   none           ncols            \-
wrap, x0 < 0 <= x1              x0+O .. O-1    0 .. x1        -x0              x0
wrap, x0 > W-1                  x0-O .. x1-O   none           ncols            \-
wrap, x0 <= W-1 < x1            x0 .. W-1      W-O .. x1-O    W-x0             x0-O
=============================== ============== ============== ================ ==================

The footprint register (``fp_t``) carries the clamped first and last column
of each piece, the bases, ``piece0_cols``, the bounds, the first row, the
sizes, the slot, the component and the identifier. Every candidate end is
clamped beside the wrap test and the test only selects among the clamped
values, to avoid two comparisons in series on the path into E2.

1.5 Registers by edge
---------------------

The table below lists the registers of ``rfe_cmd``.

======== ================================= =========================================
Edge     Register                          Content
======== ================================= =========================================
E0       ``in_q``, ``in_valid``            command word; ``cmd_ready`` beside it
E1       ``e1_q``, ``e1_valid``            decoded command, descriptor, subpicture
E2       ``fp``, ``fp_valid``              footprint (``fp_t``), or acknowledgement
packet   descriptors, subpictures, size    loaded on the edge that takes the packet
packet+1 ``inval``                         cache invalidation pulse
======== ================================= =========================================

2. Footprint splitter
=====================

2.1 Tile bound
--------------

Tiles are 16 samples wide. Picture widths, wrap offsets and subpicture edges
are multiples of 8 luma samples, and a chroma pair counts as two samples, so
every piece boundary falls on a multiple of 8 samples. A footprint row holds
at most 23 luma samples or 22 chroma samples.

- One piece is a run of at most 23 consecutive samples (a clamp only repeats
  an edge sample), which spans at most 3 tiles.
- Two pieces meet at a picture edge. The first ends at ``8k - 1`` and the
  second starts at ``8m``. A run of ``a`` samples that ends at ``8k - 1``
  spans at most ``1 + ceil((a - 8) / 16)`` tiles, which is 2 for ``a`` up to
  24, and the same holds for a run that starts at ``8m``. Each piece holds at
  most 22 samples, so each spans at most 2 tiles, and the row at most 4.

A row of four tiles occurs only when both ends fall on an odd multiple of 8,
for example width 1048 and offset 1040 or 1008 at the right edge. An
assertion in ``rfe_split`` checks these spans on every footprint.

2.2 Tiles, bank columns and issue slots
---------------------------------------

The tiles of a row are the same for every row of a command, so they are
formed once, from the four clamped piece ends, in the cycle that takes the
footprint. The tile of column ``c`` is ``c >> 4`` for luma and ``c >> 3`` for
chroma (sample ``2c + k``), and its bank column is bits 1:0 of the tile. Each
piece gives a run of consecutive tiles, so bank column ``b`` holds at most
one tile of each piece: the piece's first tile plus ``(b - first) mod 4``,
when that distance is within the piece's span. Tiles are then assigned to
issue slots by the rules in the table below, in column order (every tile of
piece 0 comes before the tiles of piece 1).

================================================ ====================== ======================
Tile                                             ``RFE_READS`` = 4      ``RFE_READS`` = 3
================================================ ====================== ======================
tile of piece 0                                  slot 0                 slot 0
tile of piece 1 equal to a tile of piece 0       dropped (same tile)    dropped (same tile)
tile of piece 1 in a bank column of piece 0      slot 1                 slot 1
other tile of piece 1, fourth in slot 0          slot 0                 slot 1
other tile of piece 1                            slot 0                 slot 0
================================================ ====================== ======================

Slot 0 and slot 1 each hold at most one tile per bank column. A row whose
tiles fill both slots is sent as two lookups on consecutive cycles: half 0
with the slot-0 tiles, half 1 with the slot-1 tiles.

2.3 Rows and lookups
--------------------

Row ``r`` reads row ``y = clamp(y0 + r, top, bottom)``: ``tile_y = y >> 2``
and ``line = y & 3``. The row position is counted in 16 bits with sign. The
lookup fields are given in the table below. Within a lookup, ``col_valid[b]``
and ``tile_x[b]`` are indexed by bank column.

=============== ========================================== ==========================
Field           Row                                        Acknowledgement
=============== ========================================== ==========================
``ack``         0                                          1
``sb``          ``{id, row[4:0], last, first, 0}``         ``{id, status, op, 1}``
``half``        issue slot of the lookup                   0
``last_half``   1 on the last lookup of the row            1
``col_valid``   tiles of the half, by bank column          0
``map_idx``     lane map entry of the command              don't care
=============== ========================================== ==========================

The splitter takes a footprint only when no lookup of the previous one is
left to make, so ``fp_ready`` depends on flops alone and not on ``lk_ready``.
The first lookup is built directly from the footprint, in the same cycle, and
loads the E3 register together with the command register. The lookup of a
later row is built from the command register. The two are built side by side
and the command register's valid bit selects at the end. Only the row
position and ``lk`` wait on ``lk_ready``, 102 flops. ``lk`` holds while
``lk_ready`` is low (assertion).

A command's last lookup loads E3 on edge ``n``, the command register is then
empty, and the next footprint's first lookup loads E3 on edge ``n + 1``. A
16x16 luma command whose rows take one slot occupies E3 for exactly 23
cycles, back to back with the next.

2.4 Lane map
------------

Each command (not an acknowledgement) takes one entry of the crossbar's
4-entry map table. Entries are used round robin. The splitter counts entries
in use, takes no new command while all 4 are in use, and releases the oldest
on each ``map_free`` pulse. The map is built in three stages beside the
lookups, as listed in the table below.

======== ========================= ==============================================
Edge     Register                  Content
======== ========================= ==============================================
take     stage 1                   per piece: base, ``left - base``,
                                   ``right - base``; tiles of both slots
take+1   stage 2                   clamped column of each of the 23 columns
take+2   ``map_we``, ``map_wdata`` lane map, entry index
take+3   map table (crossbar)      entry written
======== ========================= ==============================================

Stage 2 compares each column index with the stage-1 limits, which are
constants per column, so no adder sits in front of a comparison. On an idle
engine the footprint is taken at E3, so the entry is written at E6. The
crossbar reads it at E8. The lane fields are given in the table below.

=============== ===============================================================
Field           Lane ``i`` (luma ``i < ncols``, chroma ``i < 2 ncols``)
=============== ===============================================================
``zero``        0; every other lane has ``zero`` = 1 and all else 0
``slot``        issue slot of the lane's tile
``port``        bank column (``RFE_READS`` = 4), or the rank of the bank column
                among the columns read in that slot (``RFE_READS`` = 3)
``offset``      ``c & 15`` (luma), ``(2c + k) & 15`` (chroma, ``k`` = 0 Cb, 1 Cr)
=============== ===============================================================

``port_col[s][p]`` is ``p`` with four reads. With three reads it is the
``p``-th bank column read in slot ``s``, in increasing order; ports that read
nothing keep ``p``.

2.5 Idle
--------

``idle`` is high when the splitter holds no command, no lookup and no lane
map in its stages. The front end combines it with the other units' idle
outputs as ``engine_idle``.

2.6 Registers by edge
---------------------

The table below lists the registers of ``rfe_split``.

======== ====================================== ======================================
Edge     Register                               Content
======== ====================================== ======================================
E3       ``lk``, ``lk_valid``                   lookup of one row half
E3       ``cur_command``, ``cur_valid``         command: tiles by slot, bounds, sideband
E3       ``cur_position``                       next row, half and raw row
E3..E5   stage 1, stage 2, ``map_wdata``        lane map stages, ``map_we``, ``map_widx``
\-       ``map_count``, ``alloc_idx``           map entries in use, next entry
======== ====================================== ======================================

3. Verification
===============

The unit testbench (``tb/unit/rfe_front_tb.sv``) drives words into
``rfe_cmd`` and ``rfe_split``, stands in for the tag lookup (random
``lk_ready``, outstanding lookups that drain at random, ``engine_idle``) and
for the crossbar (``map_free`` some cycles after a command's last lookup).
A model written from the interface specification computes every column,
row, tile, bank column, slot, half and lane of each command, and the
testbench checks each lookup, each lane map, the map deadline (written no
later than three edges after the command's first lookup leaves E3), round
robin use of entries, no write to an entry in use, one ``inval`` pulse
before each descriptor acknowledgement with nothing outstanding, and
``cmd_ready`` low in reset and in the first cycle after it. Each failure
message names the command, the row and the bank column or lane.

The runs of one invocation are listed in the table below.

=================== =============================================================
Run                 Content
=================== =============================================================
reset descriptor    commands on unloaded slots: every column and row 0
latency             one command into an idle engine, ``lk_ready`` high
throughput          eight 16x16 luma commands back to back, ``lk_ready`` high
wrap                width 4000, offset 4000, x = 3984; width 3840, offset 3784,
                    x = 0, mv -8; widths 1040 and 1104, x from -22 to 0 and from
                    width-20 to width-1; padded 1040/1000, 1048/1000, 1048/1040,
                    1048/1008 (four tiles); widths 32 and 40 (repeated tiles);
                    chroma; wrap8 = 3 (no wrap)
map table full      entries freed 80 cycles late, twelve commands
subpictures         three-entry layout, blocks on the edges, count above 16, size 0
far out             motion vectors of +-8191 and 3000 beyond the picture
random              800 words with packets between commands, ``lk_ready`` 40-100 %
reset mid-stream    reset of 4 cycles in traffic, a command at once after it,
                    a slot loaded before the reset read as the reset descriptor
=================== =============================================================

The results are given in the table below, for the two-state simulator
(Verilator) and the four-state simulator, each with ``RFE_READS`` = 4 and
with a copy of the package at ``RFE_READS`` = 3.

============================== ================= ====================================
Figure                         Result            Runs
============================== ================= ====================================
errors                         0                 seeds 1, 2, 3 (two-state), 1 and 7
                                                 (four-state), ``RFE_READS`` 4 and 3
lookups and lane maps checked  20,262 and 1,223  seed 1, two-state, 4 reads
second halves per run          2,398 (4 reads)   seed 1, two-state
                               2,558 (3 reads)   seed 3, two-state
rows of four tiles per run     320               seed 1, two-state
first lookup register          E3                latency run
cycles per 16x16 luma command  23                throughput run
============================== ================= ====================================

Fourteen hand-made faults (slot rule, dedupe, wrap start of piece 1, wrap
test, first-row flag, packet wait, map stall, empty range, chroma offset,
layout size, stage-2 limit, piece-0 end, last lookup, descriptor reset) each
make the testbench fail.

4. Synthesis estimate
=====================

Each unit was synthesized alone with the RVT libraries at SS (0.63 V,
100 C), a 943 ps clock with 28 ps uncertainty, inputs from flops (0 ps)
except ``lk_ready``, ``map_free`` and ``engine_idle`` at 400 ps. The results
are given in the table below. The slack is that of the layout estimate, which
buffers wide nets and builds a clock tree. Synthesis trims area until the
slack is near zero, so the figure shows that the paths close, not their
margin.

=========== ======= ======= ================ ===============================================
Unit        Cells   Flops   Worst slack (ps) Worst path
=========== ======= ======= ================ ===============================================
rfe_cmd     5,220   1,403   +3.5             ``in_q`` (component) to ``e1_q`` (E0 to E1)
rfe_split   5,971   1,039   +6.2             ``fp`` to ``cur_position`` (E2 to E3)
=========== ======= ======= ================ ===============================================

``rfe_cmd`` holds 24 clock gates. With ideal clocks and unbuffered wide nets
the worst slack is -329 ps in ``rfe_cmd`` (the subpicture end sums, which
fan out to 16 entries) and -50 ps in ``rfe_split`` (``lk_ready`` to the
position and ``lk`` enables). The splitter closes with ``lk_ready`` at
400 ps into the cycle; a later arrival was not tried.
