==============================================
Reference fetch engine: specification and plan
==============================================

.. plan.rst : specification, floorplan and clocking of the engine

1. Design
=========

The reference fetch engine (RFE) turns motion-compensation commands of a VVC
decoder into rows of reference samples for the interpolation filter. It is a
read-only cache of 32,768 samples in tiles of 16 x 4 samples, with its own
miss tracker and a reassembly crossbar that wraps, clamps and pads each row.
Each of the decoder's two pipelines has one engine.

The engine is one flat block, ``rfe``, in ASAP7. It holds about 50,000 cells
and 24 SRAM macros as placed, and runs at 943 ps (1.06 GHz) at the SS corner.

The ports, link formats, footprint arithmetic and ordering rules are specified
in the interface document (Reference fetch engine: interface). This document
gives the organisation of the block, its clocking and its floorplan.

2. Operation
============

A command names a block of up to 16 x 16 samples (8 x 8 pairs for chroma), an
integer motion vector, a reference slot and a component. The front end adds
the interpolation margins (3 left and top and 4 right and bottom for luma, 1
and 2 pairs for chroma), resolves the bounds of the picture or subpicture and
hands the footprint to the splitter. The splitter emits one footprint row per
cycle. Each row touches at most four tiles, taken from at most two pieces
when the columns wrap.

Every tile of a row is looked up in the tag bank of its data bank. A hit goes
straight to issue; a miss allocates one of eight tracker entries, sends a
48-bit miss to the memory fabric and waits for the four fill beats. Rows
issue in order, one per cycle, when their tiles are resident. The data banks
are read in the issue cycle, the crossbar steers 64 samples to 32 lanes, and
the output stage sends the 320-bit row with its sideband.

On hits the engine delivers one row per cycle. A 16 x 16 luma command takes
23 cycles of the row link, and 46 when its two pieces share a bank.

3. Clocks, modes and reset
==========================

The engine has one clock, ``core_clk``. Its timing modes are given in the
table below.

======= ========= ============= ============================================
Mode    Period    scan_en       Purpose
======= ========= ============= ============================================
func    943 ps    0 (case)      functional operation, port budgets apply
shift   10 ns     free, timed   scan shift through 8 chains
======= ========= ============= ============================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on cells and
nets and 10% on the macros, whose timing views are typical only.

``shift`` leaves ``scan_en`` free rather than holding it at 1. A clock gate
whose test enable is held at 1 passes no edge in the timer, which would leave
the gated flops untimed in ``shift`` and their hold unrepaired.

``core_rst_n`` is synchronous and active low. It is registered once at the
north edge before it fans out. The handshake flops of the four links take it
directly, so that no link moves in any cycle of reset. No flop has an
asynchronous reset, since the ASAP7 scan flops have none. Datapath registers
carry no reset; every valid, state and counter bit does.

4. Units
========

The units, their jobs and the edges at which their registers are loaded are
given in the table below. Edges count from the edge that accepts a command
(E0).

=================== =========== ================================================ =========
Unit                Module      Job                                              Edges
=================== =========== ================================================ =========
command front end   rfe_cmd     input register, decode, descriptor select,       E0, E1,
                                subpicture search, configuration flops,          E2
                                footprint and bounds
footprint splitter  rfe_split   one lookup per cycle: row, tiles, banks, issue   E3
                                slots; lane map of each command
tag lookup          rfe_tag     tag macro read, compare beside each macro,       E4, E5
                                valid and replacement bits
miss tracker        rfe_mtrk    8 outstanding tiles, victim choice, miss queue   E5
row queue, issue    rfe_issue   in-order queue, one-cycle issue loop, credits    E6
fill path           rfe_fill    4-beat buffer at the west edge, bank requests    \-
data bank (x8)      rfe_dbank   macro pair, fill claim, read register            E7
crossbar            rfe_xbar    parity select, lanes, padding                    E8, E9
output              rfe_out     row register, FIFO, skid buffer, credits         E10
=================== =========== ================================================ =========

The units are specified in the unit sections below.

.. include:: unit_front.rst
.. include:: unit_back.rst
.. include:: unit_data.rst

5. First-row latency
====================

The first row of a command whose tiles hit, on an idle engine, takes the
edges given in the table below.

====== ======================================================================
Edge   Event
====== ======================================================================
E0     command accepted into the input register
E1     decode, descriptor and subpicture selected
E2     footprint and bounds registered
E3     first lookup registered (tiles, banks, slots)
E4     tag macros take the set addresses
E5     hit and way registered beside the tag macros
E6     data macros take the row's addresses (queue bypassed); the
       command's lane map entry is written
E7     read data registered beside each bank
E8     per-port parity select registered
E9     32 lanes registered
E10    row register loaded (FIFO bypassed)
E11    row transferred with ``row_ready`` high
====== ======================================================================

A row that needs two issue slots is complete one edge later, at E11, and is
transferred at E12. The limit is 13 edges.

6. Memories
===========

The engine holds the 24 macros of the table below. The project's own
behavioural models carry the pins of the kit's views.

=============== ==================== ===== ============== ============================
Role            Macro                Count Size (um)      Ports
=============== ==================== ===== ============== ============================
tag bank        fakeregfile_32x46    8     6.08 x 16.8    1 read, 1 write
data bank, low  fakeram_256x128      8     16.72 x 84.0   1 shared read/write
data bank, high fakeram7_256x32      8     8.36 x 42.0    1 shared read/write
=============== ==================== ===== ============== ============================

A data bank stores 256 tile lines of 160 bits at address
``{set[4:0], way, line[1:0]}``. The bank of a tile is
``{tile_y[0], tile_x[1:0]}``, its set ``{tile_y[3:1], tile_x[3:2]}`` and its
tag ``{slot, comp, tile_x[8:4], tile_y[10:4]}``, 16 of the 23 bits of each way
of a tag word.

Each macro's clock-to-output is 218 ps in its typical view, taken as 240 ps
with the 10% derate. A read result is used only in the cycle after its read,
and ``ce_in`` is low on idle cycles.

A tag macro's read and write clocks each pass a clock gate in its wrapper
(``rfe_tagmem``). The views charge 1.345 pJ on each edge of each clock pin,
enabled or not, so a free-running tag macro drew 6.8 mW against its 1 mW
active figure (run r07). The gates' enables are supersets of ``ren`` and
``wen`` taken from registers: a read gate opens when the lookup in stage A or
the held lookup in stage B uses the bank, and a write gate when stage C holds
a lookup that uses the bank. The exact enables end in the tracker's stall,
too late for a gate's enable check, and stay on the macro's own pins.
Assertions hold ``ren`` and ``wen`` inside their gates' enables, and stage B
compares only on a read of its own set at the last edge, since a gated macro
holds its output over idle cycles. The data banks' clocks run free: a bank's
``ce`` ends the one-cycle issue loop, and a gate's enable check there missed
by 48 ps at SS after the clock tree (run r07).

The low-power revision (section 17) gates the data banks' clocks as well,
one gate per bank for both of its macros, with an enable that is a superset
of the bank's ``ce`` taken from registers only. The enable has three terms,
each needed for one way that ``ce`` can rise at the coming edge.

============================== ==============================================
Term                           Covers
============================== ==============================================
``claim``                      a fill write, granted by the bank's claim flop
queue head, place 0 of the     a read by a queued head that waits on no fill
row queue                      and is a second slot or has a credit
stage C, with the queue empty  a read by the bypass from stage C, a second
                               slot or with a credit
============================== ==============================================

A queued head whose wait bits are set never issues in the same cycle: its
wait can end only with the last beat of a fill, and that beat's claim holds
the head's own bank (assertion ``a_wait_no_go``).

The stage C lookup's ready bit and the claims on the head's other banks
are left out: the ready bit comes from the tag compare of the same cycle,
too late for the gate's enable check, and a claimed bank is open through
its own claim. ``ce``, ``we``
and the address stay exact on the macro pins. Assertions hold ``ce`` inside
the gate's enable at every edge and the read register's capture to the cycle
after a read through an open gate.

7. Sizing parameter
===================

``RFE_READS`` in the package sets the tile reads per cycle, 4 or 3. At 3, a
row that touches four tiles takes two issue slots. Both values are synthesised
and taken through placement with the clock tree and hold repair, and the value
whose placed cell count is nearer 50,000 is kept. The counts are recorded in
the run records.

8. Floorplan
============

The block is a rectangle of 1.25:1, wide, with a starting utilisation of 46%
(standard cells of the scan netlist plus 14,857 um2 of macros, over the core).
The outline is fixed at RTL freeze.

- Data banks stand in two rows of four bank pairs, flush with the north and
  south core edges: north holds tile-row parity 0 and south parity 1. Tile
  columns 0 to 3 run west to east. In each pair the 256x128 macro is mirrored,
  so that its pins and those of the 256x32 face one shared channel.
- The centre channel between the rows is free of macros. It holds the bank
  read registers, the parity select and the fill write data running west to
  east.
- The eight tag macros stand in the north-east corner as two rows of facing
  pairs, with their pin channels open towards tag lookup and the tracker. The
  front end and splitter sit beside them, below the ``cmd_*`` pins.
- The east region holds the crossbar and the output stage, with the ``row_*``
  pins at mid-height on the east edge.
- The west edge holds the fill input registers and the miss queue's last
  stage, with the ``fill_*`` and ``miss_*`` pins. Scan ports are on the south
  edge.

Signals route on M2 to M7. Every third M7 track (pitch 64 nm) is reserved for
the decoder's reconstruction buses and carries a routing obstruction over the
whole block. M8 and M9 carry power, with the supply pins on M9.

The global-route map of the base in the figure below was written by ``make
congestion-map`` from the clock-tree database of run r30. It colours each
gcell by the share of its free tracks in use on M2 to M7. No edge is over
capacity, and the fullest gcell uses 82.6%, at (144.8, 88.9) um. On
M4 at the macros' pin edges a gcell's use can read one or two tracks low,
because the map routes the blocked tracks itself.

.. figure:: images/rfe_congestion.png
   :width: 90%
   :alt: Global-route usage of rfe

   Global-route usage of the base, share of free tracks in use per gcell
   (clock-tree database of run r30)

9. Power
========

Static drop is held to 3% per rail with each 256x128 macro at 6 mW, each
256x32 at 2 mW and each 32x46 at 1 mW, added to what the macros' views give
at the workload's activity. The grid's layers are given in the table below.
Supply pins are the M9 straps.

====== ======================================== =================================
Layer  Straps                                   Reason
====== ======================================== =================================
M1, M2 rails along the rows                     cell supply
M5     0.12 um every 5.4 um; over each tag      crosses the macros' M4 supply
       macro 0.12 um every 0.54 um              stripes
M6     0.288 um every 5.4 um; over each tag     spreads the tag macros' current
       macro 0.16 um every 1.536 um
M7     0.032 um, one track each, every 5.76 um  two free tracks of every three
M8     1.6 um every 5.4 um                      keeps each thin M7 run short
M9     1.6 um every 10.8 um                     supply pins
====== ======================================== =================================

The tag cluster draws the densest current of the block. With the grid of run
r05 (one M5 strap across each tag macro, M8 and M9 every 21.6 um) the drop
reached 9.2% (VDD) and 11.4% (VSS) there. Taken one layer at a time, an ideal
M5, M6 or M7 removed 48 to 56 mV of the 80 mV (run r07).

With the grid of the table above, the drop of run r08 is 1.18% on ``VDD``
and 1.17% on ``VSS`` (8.2 mV each). Its drop maps are given in the figures
below. Each shows the worst pin in each 2.5 um square, blue at no drop and
red at the 3% limit. The drop is an estimate, since it rests on the macros'
typical views and the macro powers above.

.. figure:: images/rfe_drop_vdd.png
   :alt: Static drop of VDD

   Static drop of ``VDD``, workload at TT (run r08)

.. figure:: images/rfe_drop_vss.png
   :alt: Static drop of VSS

   Static drop of ``VSS``, workload at TT (run r08)

10. Scan and clock gating
=========================

Every flop becomes a scan flop after the floorplan, and 8 chains are stitched
by location after the first global placement. The ASAP7 scan flop has only an
inverted output, so chains invert. Clock gates (``rfe_icg``, an ICG cell)
enable the descriptor and subpicture flops, the lane map table, the crossbar
stages, the output FIFO, the bank read registers and the tag macros' read and
write clocks (section 6), and in the low-power revision the data banks'
macro clocks. Their test enable is ``scan_en``, so that every
gate is open in shift.

11. Bench figures
=================

The workload run of the bench prints the figures of the table below, each
measured on commands whose tiles all hit, with ``row_ready`` high and no fill
beat waiting for their banks.

=========================== ===== ==========================================
Figure                      Limit Definition
=========================== ===== ==========================================
luma16_cycles               23    most cycles that a 16 x 16 luma command
                                  with one-slot rows occupies the row link,
                                  back to back with the next
luma16_shared_cycles        46    the same for a command whose two pieces
                                  share a bank
first_row_latency           13    most edges from the accepting edge to the
                                  edge that transfers the first row, on an
                                  idle engine, one-slot and two-slot rows
=========================== ===== ==========================================

12. Changes by ECO
==================

Two functional changes are planned as ECOs on the routed database. The base
design carries their hooks.

- Fill priority (ECO 1): a fill beat that has waited four cycles claims its
  bank ahead of a row read. The claim condition stands in one place in each
  data bank, and a row's second issue slot already checks its banks' claims.
- Missing descriptor (ECO 2): a command to an unloaded slot returns rows of
  zeros and sets a sticky flag, which the next acknowledgement reports in
  status bit 0. The footprint carries the slot's enable bit for it.

Sections 13 and 14 specify each change as its ECO makes it. Section 15
gives ECO 1 again as a metal-only revision on the base's spare cells, for
an approval that comes after the base layers are fixed. Section 16 gives the
1.2 GHz grade of the same block, section 17 the low-power revision, and
section 18 the compact derivative, the base's netlist in a smaller
outline.

.. include:: eco1.rst

.. include:: eco2.rst

.. include:: eco1_metal.rst

.. include:: rfe_1200.rst

.. include:: rfe_lp.rst

.. include:: rfe_compact.rst
