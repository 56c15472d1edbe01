==========================================
Reference fetch engine: interface
==========================================

.. Banner: interface.rst, ports, formats and ordering of the engine

1. Ports
========

The engine has one clock, one synchronous reset and four valid/ready links.
Every port is listed in the table below with its edge and its budget in
``func``.

============== ==== ======= ============================================ ==============
Port           Dir  Width   Meaning                                      Edge, budget
============== ==== ======= ============================================ ==============
core_clk       in   1       clock, 943 ps in func, 10 ns in shift        north
core_rst_n     in   1       synchronous reset, active low                north, 380 ps
cmd_valid      in   1       command link valid                           north, 380 ps
cmd_ready      out  1       command link ready                           north, 380 ps
cmd_data       in   128     command or configuration packet              north, 380 ps
row_valid      out  1       row link valid                               east, 380 ps
row_ready      in   1       row link ready                               east, 380 ps
row_data       out  320     32 lanes of 10 bits, lane i at [10i+9:10i]   east, 380 ps
row_sb         out  16      row sideband                                 east, 380 ps
fill_valid     in   1       fill link valid                              west, 500 ps
fill_ready     out  1       fill link ready                              west, 470 ps
fill_id        in   3       tracker entry of the fill                    west, 500 ps
fill_beat      in   2       tile line of the beat                        west, 500 ps
fill_data      in   160     16 samples, sample k at [10k+9:10k]          west, 500 ps
miss_valid     out  1       miss link valid                              west, 470 ps
miss_ready     in   1       miss link ready                              west, 500 ps
miss_data      out  48      tile request                                 west, 470 ps
scan_en        in   1       scan shift enable, 0 in func                 south, 3.0 ns
scan_in        in   8       scan chain inputs                            south, 3.0 ns
scan_out       out  8       scan chain outputs                           south, 3.0 ns
============== ==== ======= ============================================ ==============

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. A sender holds valid and the data stable until the
transfer, and valid never waits for ready. The engine meets these rules on
``row_*`` and ``miss_*`` and expects them on ``cmd_*`` and ``fill_*``.

2. Reset
========

``core_rst_n`` is synchronous. The engine is in reset from the first edge that
samples it low to the first edge that samples it high.

- ``cmd_ready``, ``fill_ready``, ``row_valid`` and ``miss_valid`` are low after
  every edge that samples ``core_rst_n`` low, and after the first edge that
  samples it high. A transfer on the edge that first samples it low is discarded
  on ``cmd_*`` and ``fill_*`` with the rest of the engine's state, and completes
  on ``row_*`` and ``miss_*``.
- After reset the cache holds no valid tile, every descriptor is zero and
  disabled, the subpicture layout is empty and no miss is outstanding.
- The reset must also clear this engine's outstanding misses in the memory
  fabric. A fill beat whose ``fill_id`` names a free tracker entry is accepted
  and dropped, so that a late beat cannot hang the link.
- ``cmd_ready`` and ``fill_ready`` rise at the next edge, so the first command
  and the first beat can transfer on the second edge after the reset ends. A
  beat is checked against the tracker in the cycle after it is accepted, which
  is before any command accepted after the reset can allocate an entry, so a
  beat held on the link through the reset is dropped.

3. Command link
===============

``cmd_data[127:124]`` is the opcode and ``cmd_data[111:104]`` an identifier
that the engine echoes in ``row_sb``. Reserved bits should be zero and are
ignored.

The formats are given in the tables below. Sizes and positions marked /8 are in
units of 8 luma samples.

Motion-compensation command, opcode 0:

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
12:0        blk_x     block column, in samples (luma) or pairs (chroma)
25:13       blk_y     block row, in rows of the component
29:26       w_m1      block width minus 1; chroma uses bits 2:0
33:30       h_m1      block height minus 1; chroma uses bits 2:0
47:34       mv_x      integer motion vector, signed, component units
61:48       mv_y      integer motion vector, signed, component units
64:62       slot      reference slot
65          comp      0 luma, 1 chroma (Cb and Cr interleaved)
111:104     id        echoed in row_sb
=========== ========= ==========================================================

Descriptor packet, opcode 1:

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
2:0         slot      reference slot
12:3        width8    picture width /8
22:13       height8   picture height /8
32:23       wrap8     wraparound offset /8; 0 for no wraparound
33          enable    slot holds a picture
=========== ========= ==========================================================

Subpicture packet, opcode 2:

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
3:0         index     subpicture entry written
8:4         count     subpictures in the layout; above 16 is taken as 16
18:9        left8     left edge /8
28:19       top8      top edge /8
38:29       width8    width /8
48:39       height8   height /8
=========== ========= ==========================================================

Every other opcode is a configuration packet that loads nothing.

4. Configuration packets
========================

A configuration packet is serialising. It waits in the front end until every
earlier row and acknowledgement has left on ``row_*`` and no miss is
outstanding, then loads, and then its acknowledgement is sent on the row link
in order with the rows.

- A descriptor packet writes the slot's width, height, wraparound offset and
  enable, and clears every valid bit of the cache, whatever slot it names.
- A subpicture packet writes entry ``index`` and sets the layout size to
  ``count``. Entries that no packet has written since reset hold no defined
  edges, so the layout size must not reach them.
- A slot's picture may change only with a descriptor packet for that slot, sent
  after the new picture is in memory and before its first use. Since the packet
  clears the cache, no command accepted after it returns samples of the slot's
  previous picture. Rows of commands accepted before it may hold samples of
  either picture unless the picture changes in memory only after their rows
  have left.
- A packet never changes a command that was accepted before it.

5. Footprint
============

The footprint of a command is computed in the units of its component: samples
for luma, Cb/Cr pairs for chroma. The sizes of the table below apply.

=============== ============================== ==============================
Quantity        Luma (comp 0)                  Chroma (comp 1)
=============== ============================== ==============================
block size      w = w_m1 + 1, h = h_m1 + 1     w = w_m1[2:0] + 1, likewise h
columns         ncols = w + 7                  ncols = w + 3 pairs
rows            nrows = h + 7                  nrows = h + 3
first column    x0 = blk_x + mv_x - 3          x0 = blk_x + mv_x - 1
first row       y0 = blk_y + mv_y - 3          y0 = blk_y + mv_y - 1
picture         W = 8 width8, H = 8 height8    W = 4 width8, H = 4 height8
wrap offset     O = 8 wrap8                    O = 4 wrap8
=============== ============================== ==============================

Bounds. When the layout size is not zero, the entries ``0`` to ``size - 1``
are searched in order for the first whose rectangle holds the block's luma
position (``(blk_x, blk_y)`` for luma, ``(2 blk_x, 2 blk_y)`` for chroma). If
one is found, the bounds are that subpicture's edges converted to the
component (left ``L``, right ``R``, top ``T`` and bottom ``B``, inclusive) and
columns do not wrap. Otherwise ``L = 0``, ``R = W - 1``, ``T = 0``,
``B = H - 1``, and columns wrap when ``4 <= wrap8 <= width8``.

Columns. For ``j`` from 0 to ``ncols - 1``, ``x = x0 + j``. When columns wrap,
``x`` becomes ``x + O`` if ``x < 0`` and ``x - O`` if ``x > W - 1``. The
column is then ``c[j] = max(L, min(R, x))``.

Rows. For ``r`` from 0 to ``nrows - 1``, the row is
``y[r] = max(T, min(B, y0 + r))``.

With the reset descriptor (width 0) every column and row is 0.

6. Row link
===========

Each command gives ``nrows`` rows in order ``r = 0`` to ``nrows - 1``, and
commands and acknowledgements leave in the order in which they were accepted.
The lanes of row ``r`` are given below; every other lane is zero.

- Luma: lane ``j`` holds sample ``(c[j], y[r])`` of the slot's luma picture.
- Chroma: lane ``2j`` holds Cb and lane ``2j + 1`` holds Cr of pair
  ``(c[j], y[r])``.

``row_sb`` is given in the table below.

======= ========================== ==============================
Bits    Row                        Acknowledgement
======= ========================== ==============================
0       0                          1
1       first row of the command   opcode bit 0
2       last row of the command    opcode bit 1
3       row index bit 0            opcode bit 2
7:4     row index bits 4:1         status; bit 4 (status bit 0) is the
                                   missing-descriptor flag, 0 in this revision
15:8    id                         id
======= ========================== ==============================

An acknowledgement carries ``row_data = 0``.

7. Memory fabric
================

Tiles are 16 samples wide and 4 rows high in the interleaved layout of the
component: a chroma tile line holds 8 pairs, Cb at even samples. For column
``c`` and row ``y``, luma sample index ``s = c`` and chroma sample index
``s = 2c + k`` (``k`` = 0 Cb, 1 Cr); then ``tile_x = s >> 4``, the sample in
the line is ``s & 15``, ``tile_y = y >> 2`` and the line is ``y & 3``.

A subpicture is expected to lie inside every picture that its commands
reference. A column at or above 8192 gives ``tile_x`` modulo 512, and a row at
or above 8192 gives ``tile_y`` modulo 2048.

``miss_data`` is given in the table below.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
2:0         entry     tracker entry; returned as fill_id
5:3         slot      reference slot
6           comp      component
15:7        tile_x    tile column
26:16       tile_y    tile row
47:27       0         reserved
=========== ========= ==========================================================

The fabric answers each miss with exactly four beats, one for each line, with
``fill_id`` = entry and ``fill_beat`` = line, in any order. Beats of different
misses may interleave in any order. A beat is sent only after its miss has been
transferred. Entry numbers are reused once a fill is complete. A bank writes
at most one beat in every two cycles, so a fill takes at least eight cycles at
its bank, and ``fill_ready`` falls while the four-beat buffer cannot take the
beats that may be in flight.

8. Shared resources
===================

Where two requests meet on one resource, the outcome is given in the table
below.

====================================== =========================================
Case                                   Outcome
====================================== =========================================
row read and fill write on one bank    the row reads first; the fill writes in a
                                       cycle that no issuing row uses
two tiles of a row in one bank         two issue slots in order; no other row
                                       issues between them, and the second
                                       waits while its bank is claimed
two lookups of one tile while missing  one miss; the later row waits on it
a fill beat for a free entry           accepted and dropped
beats of one fill                      any order; the tile is resident after
                                       its fourth beat is written
a packet behind commands               waits until they have left; the order of
                                       rows and acknowledgements is kept
misses of one row                      order free
====================================== =========================================

9. ECO revisions
================

Two revisions of the engine, each made by an ECO on the routed base, change
what is seen at the ports. Both keep every port, pin and budget of the base.
The outcome tables of each revision add to or replace rows of the tables of
sections 6 and 8, as given in the specification and plan, sections 13.3 and
14.3.

- Fill priority (ECO 1): where a row read and a fill write meet on one bank,
  a beat in its fourth cycle of waiting is written in the next cycle and the
  row due on that bank waits one cycle at issue, and every later row with it.
  When that cycle falls after a row's first slot, the second slot waits and
  no other slot issues between the two. After a reset the next beat's wait
  starts from zero. No beat waits more than four cycles, so ``fill_ready`` is
  never low for more than four edges in a row outside reset. Rows and their
  order are unchanged.
- Missing descriptor (ECO 2): a command that names a slot without an enabled
  descriptor returns rows of zero samples in its usual count and sends no
  miss; the next acknowledgement reports it in status bit 0 (``row_sb[4]``),
  and the flag is then clear.
