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
final DEF for the pin order, given to them by ``compact/rfe_compact.mk``.
Its sign-off configuration is ``signoff/rfe_compact.toml``.

18.1 Outline
------------

The two data bank rows (84 um each) and the centre channel (32.88 um) set
the base's core height of 200.88 um, so only the width can shrink. The
die keeps the base's 205.2 um height and one unit of margin round the core
(2.7 um on the west and east, 2.16 um on the south and north). The width
is the largest whole number of placement sites under the area ceiling.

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
in two rows of four flush with the north and south core edges, so every
bank-to-crossbar wire keeps its length. Only the west strip and the east
region change width. The fill input registers and the miss queue's last
stage stand at the centre channel's west mouth, so the strip needs no room
beyond its rows.

The cells of the base's placement (run r12's layout, placement stage)
were counted by unit and by region and set against the room that each
region leaves for standard cells after its macros and their 1.08 um
halos. The table below gives the figures (``scripts/region_budget.py``,
run r25).

=============== ============ ========== ============ ========== ===========
Region          cells placed base room  base use     new room   new use
                in the base
=============== ============ ========== ============ ========== ===========
west strip      140 um2      2,829 um2  5.0%         1,022 um2  13.7%
north bank row  173 um2      3,768 um2  4.6%         3,768 um2  4.6%
centre channel  1,851 um2    4,450 um2  41.6%        4,450 um2  41.6%
south bank row  304 um2      3,768 um2  8.1%         3,768 um2  8.1%
east region     6,367 um2    17,973 um2 35.4%        12,296 um2 51.8%
=============== ============ ========== ============ ========== ===========

The east region holds 72% of the standard-cell area: the command front
end (873 um2), the splitter (997 um2), tag lookup (773 um2), the tracker
(241 um2), issue (311 um2), half of the crossbar (1,302 um2 of its
2,454 um2, the lane stage) and the output stage (1,212 um2). At the
derivative's width these take 51.8% of the region's room, against 46%
where the base's east region is occupied. The centre channel keeps its
load (the crossbar's parity select and the bank read registers) and its
size.

18.3 Tags
---------

The eight tag macros keep the base's cluster of two rows of facing pairs,
44.32 x 33.6 um, flush with the north-east corner of the core. The pairs'
pin channels open south towards tag lookup and the tracker, as in the
base. With the 6 um west strip the cluster leaves 23.2 um of the north
edge between the north bank row and the cluster (149.02 to 172.22 um), so
the north pins keep a window of more than 20 um above the front end. A
15 um strip would have left 14.2 um and a re-arrangement of the tags. The
cluster ends at 169.44 um, above the east pins' stretch (67.0 to
135.6 um), so the east edge stays free where the row pins stand.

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
south  17    x 5.1 to 225.6 um        x 4.4 to 192.9 um, at 0.855 times  as base
                                      the base's places
====== ===== ======================== ================================= ==========

The west pins move to the fill registers at the channel's mouth, which
shortens the fill and miss paths. The north pins move 3.7 to 42.5 um west,
closer to the front end's input register. The south pins keep each
chain's input and output in the chain's eighth of the edge.

18.5 Placement
--------------

Global placement runs at the base's density of 0.60. Two settings differ
from the base, both for routes at the centre channel's east end, where
bank data of the four columns meets the crossbar's lane stage:

- the placer judges its routes against the capacity that the route stage
  holds back (``set_routing_adjustments``), not the full tracks, and
- it swells cells where routes would take more than 90% of that capacity,
  leaving the tree and the hold repair room for their wires.

Run r25 records how the first placements came to these values.
