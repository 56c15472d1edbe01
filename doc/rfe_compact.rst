.. rfe_compact.rst : the compact derivative rfe-compact

18. Compact derivative rfe-compact (release 1.4)
================================================

The derivative ``rfe-compact`` lays out the base's synthesised netlist in a
smaller outline for a floorplan slot of the base's height and at most
45,000 um2, 14.5% below the base's die of 52,634 um2. It keeps the base's
RTL without defines, bench, 24 macros, modes, clock, reset, port names and
budgets, the edge of every port and the order of the pins along each edge,
the M7 reservation, the grid's layers and rules, the 8 scan chains and the
50 spare islands. It times at 943 ps in ``func`` and keeps 10 ps of hold at
every port in ``func`` and ``shift``, as the revision does (section 17).

The 1.25:1 outline at 46% starting utilisation of section 8 stays the
base's and its variants'. The derivative is a product with its own slot,
and its limits hold the die height and area in place of the ratio. Its
layout is made in ``build/rfe-compact/`` by the base's stage scripts with
its constraints, its settings (``flow/rfe_compact.tcl``) and the base's
floorplan DEF for the pin order, given to them by ``compact/rfe_compact.mk``.
The base's floorplan holds the same pins as its final DEF, against which
sign-off holds them.
Its sign-off configuration is ``signoff/rfe_compact.toml``.

18.1 Outline
------------

The two data bank rows (84 um each) and the centre channel (32.88 um) set
the base's core height of 200.88 um, so only the width can shrink. The
die keeps the base's 205.2 um height and one unit of margin round the core
(2.7 um on the west and east, 2.16 um on the south and north). The width
is the largest multiple of 0.108 um (two placement sites, three M1 tracks)
under the area ceiling, so that the core keeps the M1 track grid at both
ends, as the base's does.

The outline is given in the table below.

================================== ================ ================
Figure                             base             rfe-compact
================================== ================ ================
die                                256.5 x 205.2 um 219.24 x 205.2 um
die area                           52,634 um2       44,988 um2
core                               251.1 x 200.88   213.84 x 200.88
core area                          50,441 um2       42,956 um2
starting utilisation               45.9%            53.9%
west strip (core edge to bank 0)   15.0 um          6.0 um
bank pairs, four columns           140.32 um        140.32 um
east region (banks to core edge)   95.78 um         67.52 um
================================== ================ ================

The starting utilisation counts the scan netlist's standard-cell area
(8,275.7 um2) and the macros (14,862 um2) over the core, from the first
floorplan report (run r25).

18.2 Regions and their budgets
------------------------------

The bank pairs keep the base's order, orientation and 10 um pin channels,
in two rows of four flush with the north and south core edges. Only the
west strip and the east region change width. The longest net from a bank
read register runs 63.9 um after placement against the base's 53.3 um,
since the crossbar's cells moved into the centre channel (below), well
within the plan's 150 um. The fill input registers and the miss queue's last
stage stand at the centre channel's west mouth, so the strip needs no room
beyond its rows.

The cells of the base's placement (run r12's layout, placement stage)
were counted by unit and by region and set against the room that each
region leaves for standard cells after its macros and the union of their
1.08 um halos. The table below gives the plan and what the derivative's
placement put in each region (``scripts/region_budget.py``, run r25).

============== ========= ========== ======== ========== ======= ======
Region         planned   base room  base use new room   new use placed
============== ========= ========== ======== ========== ======= ======
west strip     140 um2   2,829 um2  5.0%     1,022 um2  13.7%   2.4%
north bank row 173 um2   4,047 um2  4.3%     4,047 um2  4.3%    9.1%
centre channel 1,851 um2 4,450 um2  41.6%    4,450 um2  41.6%   47.9%
south bank row 304 um2   4,048 um2  7.5%     4,048 um2  7.5%    12.2%
east region    6,367 um2 18,117 um2 35.1%    12,440 um2 51.2%   47.1%
============== ========= ========== ======== ========== ======= ======

The east region holds 72% of the standard-cell area: the command front
end (873 um2), the splitter (997 um2), tag lookup (773 um2), the tracker
(241 um2), issue (311 um2), half of the crossbar (1,302 um2 of its
2,454 um2, the lane stage) and the output stage (1,212 um2). At the
derivative's width these take 51.2% of the region's room, against 46%
where the base's east region is occupied. The placement moved some of
that load west: issue's cells (245 um2) stand nearer the banks whose
addresses they drive, and the crossbar and output stage take more of the
centre channel (47.9% of its room against the base's 41.6%) and of the
south row's pair channels. The fill input registers and the fill buffer
stand at the channel's west mouth, so the west strip itself holds few
cells.

18.3 Tags
---------

The eight tag macros keep the base's cluster of two rows of facing pairs,
44.32 x 33.6 um, flush with the north-east corner of the core. The pairs'
pin channels open south towards tag lookup and the tracker, as in the
base. With the 6 um west strip the cluster leaves 23.2 um of the north
edge between the north bank row and the cluster (149.02 to 172.22 um) for
the north pins. A 15 um strip would have left 14.2 um and a re-arrangement
of the tags. The cluster ends at 169.44 um, above the east pins' stretch
(67.0 to 135.6 um), so the east edge stays free where the row pins stand.

The window lies over tag lookup. The front end stands under the cluster,
from 185 to 213 um east, as it stood beside the base's cluster, and its
input register lies 73.9 um from its ``cmd_data`` pin (median) against the
base's 69.9 um. The cluster was also tried at the east region's west end,
against bank 3, which put the window over the front end (57.5 um), but
``core_clk``, whose place in the north pins' order is frozen, then moved
39 um east and the tree's insertion at SS rose by 58 ps, over the base's
(run r25). The north inputs keep +208.9 ps at placement.

The M7 straps of the grid repeat every 5.76 um, and each tag column is
6.08 um wide, so the outline decides where they cross the tags. With the
base's straps, both M7 VDD straps over the column of tags 1 and 5 lay at
its edges, the two macros got no M6 to M7 VDD via, and their drop on VDD
was 11.62% (run r27). The derivative's M7 straps stand 48 tracks
(3.072 um) east of the base's, still on the two free tracks between
reserved ones (``m7_strap_shift``), and each column's first VDD strap lies
1.80 to 3.88 um inside its west edge, as in the base (1.76 to 3.84 um).
The cluster was also tried 3.036 um west of the east edge, which gave the
same crossing, but the grid then put an M7 pair on reserved tracks in the
2 um channel east of it (run r28). The floorplan reports the M6 to M7
vias of each supply over every tag macro (10 and 10) and stops if a macro
has none.

18.4 Pins
---------

Every signal pin keeps its layer (M5 on the north and south edges, M4 on
the east and west) and its shape. The floorplan reads the base's final
DEF, sorts each edge's pins along it and places them in that order
(``scripts/pins_in_order.tcl``). Sign-off holds the ports and the pin
order against the base's final DEF (``[frozen]``).

The pin places are given by edge in the table below.

====== ===== ======================== ================================= ==========
Edge   Pins  Base                     rfe-compact                       Pitch
====== ===== ======================== ================================= ==========
north  132   x 158.0 to 209.4 um      x 154.3 to 166.9 um, centred in    0.096 um
                                      the 23.2 um window
east   338   y 67.0 to 135.6 um       the same heights                  as base
west   217   y 104.1 to 200.1 um      y 92.2 to 113.0 um, centred on     0.096 um
                                      the centre channel (102.6 um)
south  17    x 5.1 to 225.6 um        x 5.0 to 192.9 um, at 0.855 times  as base
                                      the base's places, 5 um from
                                      the corners
====== ===== ======================== ================================= ==========

The west pins move to the fill registers at the channel's mouth, which
shortens the fill and miss paths. The north pins move 3.7 to 42.5 um west.
The south pins stand in the base's eighths of the edge, scaled, where the
base's pin placer put each chain's input and output; the chains
themselves are stitched by location after the first placement.

18.5 Placement
--------------

Global placement runs at the base's density of 0.60. Two settings differ
from the base, both for routes at the centre channel's east end, where
bank data of the four columns meets the crossbar's lane stage:

- the placer judges its routes against the capacity that the route stage
  holds back (``set_routing_adjustments``), not the full tracks, and
- it swells cells where routes would take more than 90% of that capacity,
  leaving the tree and the hold repair room for their wires.

The miss queue's last stage (``u_mtrk.miss_data``, ``miss_valid`` and
``miss_xfer_q``, 50 registers) is held by an inclusive placement region to
the centre channel's west mouth, 2.7 to 18.7 um east, beside its pins and
the fill input registers. Placed freely, it spread from 2.8 to 155.7 um
east.

The placement trial passed the exit bar of -47 ps with +65.1 ps at SS,
ideal clocks and 141 trial hold pads, and the usage map after the tree
shows no gcell edge over capacity, its fullest gcell at 82.7% against the
base's 88.9% (run r25). Run r25 records how the placements came to these
settings.

18.6 Clock tree
---------------

The base's tree stage builds the register tree first and then hangs the
macro clocks on it: a BUFx12 for each data macro, two levels above the
nearest leaf, and each tag gate three levels above. Read back from the
released layouts, the builder's own skew of about 12 ps at SS held as
built, and these 32 loads on inner nodes, sized without them, took the
base's skew to 48.9 ps before routing and 47.2 ps at sign-off (run r23).
The derivative's tree stage places each data macro's BUFx12 and each tag
gate (ICGx4) beside its pins before the build, on ``core_clk``, so that
the builder balances them with the flops (``macro_clocks_as_sinks``).
Nothing is hung on the tree or swapped after the build.

The root and trunks use BUFx16f in place of BUFx12, with the leaves from
BUFx4 to BUFx12 as before. With BUFx12 at most the tree took 409.2 ps at
SS to the flops' mean, more than the base's, since the derivative's
``core_clk`` pin lies 49.5 um east of the die's centre against the
base's 42.4 um. BUFx16f took it to 341.3 ps at the same skew. Larger
leaf clusters (32 sinks within 60 um) took 441.8 ps and were dropped
(estimates after the tree, run r26).

On the final placement of run r28, whose grid moved the placement, the same
settings gave 365.8 ps at SS at sign-off, and on the mended tracker's
layout 367.3 ps (run r30), under the base's 373.0 ps. The tree is given
beside the base's in the table below (finish stage reports, extracted
wires, run r30). The macro clock pins are given against the flops' mean;
the base's earliest is a tag macro's.

========================= ================== ================== ================== ==================
Figure                    base SS            base FF            rfe-compact SS     rfe-compact FF
========================= ================== ================== ================== ==================
insertion delay, mean     374.7 ps           201.1 ps           370.1 ps           213.3 ps
flops, midway range       349.3 to 405.9 ps  187.5 to 217.8 ps  358.4 to 383.9 ps  202.3 to 223.2 ps
skew, midway              56.6 ps            30.3 ps            25.5 ps            20.9 ps
port registers from mean  30.3 ps            15.9 ps            9.5 ps             9.0 ps
macro clock pins          -52.4 to -5.2 ps   -26.5 to +3.4 ps   -3.4 to +9.0 ps    +0.3 to +10.8 ps
========================= ================== ================== ================== ==================

18.7 Results
------------

Sign-off's figures of the routed layout are given beside the base's in the
table below (run r30, the layouts of the mended tracker, each SIGNOFF PASS
with ``--record``). The derivative's first whole sign-off, in run r27, had
failed the static drop at tag macros 1 and 5 alone (section 18.3); the
second, in run r28, gave SIGNOFF PASS with 29 checks.

=================================== ================== ==================
Figure                              base               rfe-compact
=================================== ================== ==================
die area                            52,634 um2         44,988 um2
setup slack, func, SS               +36.6 ps           +47.3 ps
setup slack, shift, SS              +4.74 ns           +5.41 ns
hold slack, func and shift, FF      +3.4 ps            +3.5 ps beyond the
                                                       10 ps port margin
clock insertion, SS                 373.0 ps           367.3 ps
clock skew, SS                      59.2 ps            25.8 ps
port skew                           34.0 ps            13.4 ps
placed cells                        57,331             57,513
utilisation                         48.1%              56.7%
router violations                   0                  0
power, workload, TT                 149.2 mW           150.4 mW
static drop, VDD and VSS            1.17%, 1.12%       1.23%, 1.19%
DRC and LVS                         pass               pass
=================================== ================== ==================
