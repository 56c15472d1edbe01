==========================================
Reference fetch engine: integration notes
==========================================

.. integration.rst : what the chip top must provide and keep

1. Reset and the memory fabric
==============================

``core_rst_n`` comes from the decoder's reset controller, synchronous to
``core_clk``. The same reset must clear this engine's outstanding misses in
the memory fabric, because tracker entries are free after reset and their
numbers are reused by the first misses that follow. A beat that still arrives
for a free entry is accepted and dropped. A beat for an entry that has been
allocated again would be written into the new tile, so the fabric must not
send one.

The links are quiet in every cycle of reset, and the first command can be
sent on the second edge after reset ends (interface, section 2).

2. Port budgets
===============

The engine's port budgets in ``func`` count from the mean clock arrival at
its registers, as given in the table below. Every port is driven by or
captured in a flop at its own edge. ``row_ready`` alone passes one gate before
its register.

=============================== ======== ===================== =============
Ports                           Edge     Input delay (max)     Output delay
=============================== ======== ===================== =============
cmd_*, core_rst_n               north    380 ps                380 ps
row_*                           east     380 ps                380 ps
fill_*, miss_*                  west     500 ps                470 ps
scan_* (shift, 10 ns)           south    3.0 ns                3.0 ns
=============================== ======== ===================== =============

The budgets assume BUFx4_ASAP7_75t_R drivers and 10 fF loads.

The pins lie on the edges and layers of the table below (final layout of run
r08). Within an edge the placer orders them; the LEF abstract of
``make views`` gives each position.

=================================================== ======= ===== =====
Ports                                               Edge    Layer Pins
=================================================== ======= ===== =====
``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``,  north   M5    132
``core_clk``, ``core_rst_n``
``row_valid``, ``row_ready``, ``row_data[319:0]``,  east    M4    338
``row_sb[15:0]``
``fill_*``, ``miss_*``                              west    M4    217
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    south   M5    17
``VDD``, ``VSS``                                    M9      M9    23, 24
=================================================== ======= ===== =====

3. Clock
========

``core_clk`` enters on the north edge and drives one tree to 11,434 scan
flops, 8 tag macro clock gates and the 16 data macros. Its figures in the
final layout of run r30 (finish stage report) are given in the table below.

========================= ================== =================
Figure                    SS (0.63 V, 100 C) FF (0.77 V, 0 C)
========================= ================== =================
insertion delay, mean     374.7 ps           201.1 ps
flops, midway range       349.3 to 405.9 ps  187.5 to 217.8 ps
skew, midway              56.6 ps            30.3 ps
========================= ================== =================

The port registers lie within 30.3 ps of the mean at SS and 15.9 ps at FF.
Sign-off reads 373.0 ps at SS and 201.2 ps at FF for the mean, and 33.6 ps
for the farthest port register at SS (run r30). A top that balances its
own registers to the block should take the mean insertion delay of the
corner. The timing views of ``make views`` carry the clock tree's minimum
and maximum path.

4. Scan
=======

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each with its pins in
the i-th eighth of the south edge. Shift is 10 ns (``shift`` mode) with
``scan_en`` high. The ASAP7 scan flop has only an inverted output, so a chain
passes an odd or even number of inversions, as the table below gives.

===== ===== ===============
Chain Flops ``scan_out``
===== ===== ===============
0-2   1429  inverted
3     1430  not inverted
4-6   1429  inverted
7     1430  not inverted
===== ===== ===============

5. Routing reservation
======================

Every third M7 track over the whole block is reserved for the decoder's
reconstruction buses: the tracks at x = 0.016 + 0.192 k um from the die's
lower-left corner, 1,336 in all, each the full height of the die. The block
carries a routing obstruction on each of them, and no signal or supply
shape of the block lies on them (layout check ``check_m7``). The block's
signals use M2 to M7; M8 and M9 carry power only.

6. Supplies
===========

``VDD`` and ``VSS`` are pins on the M9 straps: 1.6 um wide, vertical, every
10.8 um for each net (23 and 24 straps). The top connects its grid to them
from above. The block's own static drop is held to 3% per rail at the macro
powers of the plan (section 9), with the straps taken as ideal sources: in
run r30 it was 1.17% (``VDD``) and 1.12% (``VSS``). The top's drop adds to it,
so the chip's budget must leave the block its share.

7. ECO revisions
================

Two revisions follow the base, each made by a scripted ECO on a copy of the
routed base. Neither moves a port, a pin, a macro or the outline, and
neither changes a port budget or the clock's insertion, so a top built on
the base's abstract takes either revision's views in place of the base's.
The figures are those of run r30.

=========================== ============================ =============================
Revision                    At the ports                 Layout
=========================== ============================ =============================
base                        as the interface gives       57,331 cells; chains as in
                                                         section 4
ECO 1, fill priority        a fill beat waits at most    39 cells added, 0 moved; 16
(specification, section 13) four cycles: ``fill_ready``  spare flops become the fill
                            is low for at most four      age registers; chains and
                            edges in a row outside       their lengths unchanged
                            reset; a row read on that
                            bank may wait one cycle;
                            rows and their order are
                            unchanged
ECO 2, missing descriptor   a command to a slot without  58 cells added, 3 moved; 12
(specification, section 14) an enabled descriptor gives  new registers (3 of them
                            its usual count of rows of   former spare flops) on
                            zero samples and no miss;    existing clock leaves;
                            the next acknowledgement     chains 4 and 5 grow to
                            carries status bit 0         1,430 and 1,437 flops, so
                            (``row_sb[4]``) = 1          ``scan_out[4]`` is not
                                                         inverted
=========================== ============================ =============================

Release 1.1 adds a third revision, ECO 1 made in metal only (configuration
``rfe-eco1-metal``, specification section 15). Its ports and their outcomes
are ECO 1's. Its layout is the base's cell for cell, fill and taps
included: 74 spare gates and 16 spare flops are wired to the fill claims,
46 nets are routed again on M2 to M7, and the chains keep the base's
lengths and inversions. The 16 spare flops that hold the fill ages keep
their instance names (``spare_islandN_flopK``). The stage's
``reports/eco_register_names.txt`` gives the RTL register that each one
holds, for a top that looks registers up by name. Setup slack at SS is
+36.6 ps and hold at FF +3.0 ps (run r30). ``make views`` writes its views
as ``build/views/eco1-metal/``.

The outcomes at the ports are given in full in the interface, section 9.
Setup slack at SS is +36.6 ps (base, ECO 1) and +36.5 ps (ECO 2); hold at
FF is +3.4 ps (base, ECO 1) and +3.1 ps (ECO 2) (run r30).

8. Hand-off views
=================

``make views`` writes, for the base and each revision, into
``build/views/CONFIG/``: the GDS, the DEF and the final netlist, a LEF
abstract with the reserved M7 tracks open, Liberty timing models at SS, TT
and FF, SPEF for each corner and the SDC of each mode. Each corner's Liberty
and SPEF are written in a session of their own, from an SDC without a
driving cell on the clock port (``constraints/rfe_views.sdc``), so that the
FF view carries the fast corner's delays: the clock-to-output of
``row_valid`` at the smallest load and slew is 535.2 ps at SS, 369.9 ps at TT
and 275.7 ps at FF in the base's views (run r30). The views are build
outputs and are not committed. The 1.2 GHz grade's views go to
``build/views/rfe-1200/``, from its own constraints at 833 ps
(``constraints/rfe_1200_views.sdc``), and those of the low-power revision
to ``build/views/rfe-lp/``, from its own constraints of both modes.
``make views`` fails unless the LEF pins (names, directions, layers and
rectangles) of the grade and of the revision equal the base's.

9. The 1.2 GHz grade
====================

The grade ``rfe-1200`` (specification, section 16) runs ``core_clk`` at
833 ps in ``func``. It has the base's outline, pins, LEF abstract, supply
pins, M7 reservation, scan chains (lengths and inversions as in section 4)
and port budgets in ps, so the chip's floorplan takes either layout. Its
netlist, placement and clock tree are its own. A top that takes the grade
balances its clock to the grade's views, not to the base's: the grade's
tree, which takes the macro clocks as sinks, arrives about 6 ps earlier at
SS and 13 ps later at FF, with a third of the base's skew at SS, as the
table below gives (finish stage reports of run r30).

========================= ================== ================== ================== ==================
Figure                    base SS            base FF            rfe-1200 SS        rfe-1200 FF
========================= ================== ================== ================== ==================
insertion delay, mean     374.7 ps           201.1 ps           368.6 ps           214.0 ps
flops, midway range       349.3 to 405.9 ps  187.5 to 217.8 ps  358.3 to 377.2 ps  204.2 to 223.2 ps
skew, midway              56.6 ps            30.3 ps            18.9 ps            19.0 ps
port registers from mean  30.3 ps            15.9 ps            10.3 ps            8.3 ps
========================= ================== ================== ================== ==================

Every port path of the grade keeps 10 ps of hold at each corner beyond the
budgets of section 2, for a top that times the block flat: its constraints
set each port's minimum delay to -10 ps, and sign-off passed with +3.8 ps
at FF on top of that (run r30). The grade's SS timing model gives a minimum
period of 815.1 ps (TT 604.8 ps, FF 494.1 ps).

In the workload at TT the grade draws 171.0 mW, 151.2 mW of it in the
macros at the grade's analysis powers (6.8, 2.3 and 1.2 mW), against
149.2 mW for the base. Its static drop is 1.59% (11.2 mV) on the worse
rail, against the base's 1.17%. Both are estimates on the macros' typical
views (run r30).

10. The low-power revision
==========================

The revision ``rfe-lp`` (specification, section 17) is the base with the
16 data macros' clocks gated by bank, at 943 ps. Its outline, pins, LEF
abstract, supply pins, M7 reservation, scan chains and port budgets are the
base's, so the chip's floorplan takes either layout. Its netlist,
placement and clock tree are its own, and a top that takes it balances to
its own views. Its tree is given beside the base's in the table below
(finish stage reports of run r30).

========================= ================== ================== ================== ==================
Figure                    base SS            base FF            rfe-lp SS          rfe-lp FF
========================= ================== ================== ================== ==================
insertion delay, mean     374.7 ps           201.1 ps           387.4 ps           207.2 ps
flops, midway range       349.3 to 405.9 ps  187.5 to 217.8 ps  367.3 to 407.1 ps  196.6 to 220.1 ps
skew, midway              56.6 ps            30.3 ps            39.8 ps            23.5 ps
port registers from mean  30.3 ps            15.9 ps            15.7 ps            9.7 ps
========================= ================== ================== ================== ==================

Sign-off gives the revision's port registers at most 21.2 ps from the
mean over modes and corners, 11.9 ps at SS in ``func``, within its
47.15 ps (run r30). Every port
path keeps 10 ps of hold at each corner in both ``func`` and ``shift``
beyond the budgets of section 2: its constraints set each port's minimum
delay to -10 ps in both modes, and sign-off passed with +2.8 ps at FF on
top of that. The base and the ECOs keep no such margin (+3.1 to +3.4 ps at
FF, run r30), and the grade keeps it in ``func`` only.

In the workload at TT the revision draws 109.4 mW against the base's
149.2 mW, 93.3 mW of it in the macros at their analysis powers, and its
static drop is 0.97% (6.8 mV) on the worse rail against the base's 1.17%
(run r30). The data macros see an edge on 12.8% of the cycles, 49,334
edges in all against 49,326 with ``ce`` high (run r30). Both figures rest
on the macros' typical views.

A top should note three differences from the base. The bank gates have no
reset, so in a four-state simulation the data macros' clocks are unknown for
the first two edges of a power-up reset; the macros' contents are never
used before a fill. The gates open with ``scan_en``, so ``scan_en`` must be
driven low in ``func``, as for the tag macros. The data macros hold their
outputs between reads, which no logic uses.

11. The compact derivative
==========================

The derivative ``rfe-compact`` (specification, section 18) is the base's
netlist in a die of 219.24 x 205.2 um (44,988 um2) at 943 ps. Its ports,
their edges and the order of the pins along each edge are the base's, but
the outline is its own, so its pins stand elsewhere and a top places it
from its own LEF abstract (``make views``, ``build/views/rfe-compact/``),
which is held to its final DEF. The pin places are given by edge in the
table below.

======= ===== ======================================= ==========================================
Edge    Pins  rfe-compact                             Against the base
======= ===== ======================================= ==========================================
north   132   x 154.3 to 166.9 um, 0.096 um apart     3.7 to 42.5 um further west, packed
east    338   y 67.0 to 135.6 um, at x 219.24 um      the same heights
west    217   y 92.2 to 113.0 um, 0.096 um apart      at the centre channel's mouth, from 104.1
                                                      to 200.1 um
south   17    x 5.0 to 192.9 um                       0.855 times the base's places
M9      20,20 VDD and VSS straps every 10.8 um        23 and 24 in the base
======= ===== ======================================= ==========================================

Its clock tree is given beside the base's in the table below (sign-off,
run r30).

========================= ================== ==================
Figure                    base               rfe-compact
========================= ================== ==================
insertion, mean, SS       373.0 ps           367.3 ps
insertion, mean, TT       263.6 ps           268.9 ps
insertion, mean, FF       201.2 ps           212.4 ps
clock skew, SS            59.2 ps            25.8 ps
port skew                 34.0 ps            13.4 ps
========================= ================== ==================

The tree is 5.7 ps shorter at SS than the base's and 11.2 ps longer at FF,
so a top that takes the derivative in place of the base balances to the
derivative's own views.
Every port keeps 10 ps of hold at each corner in both ``func`` and
``shift`` beyond the budgets of section 2, as in the low-power revision;
sign-off found +3.5 ps at FF on top of that (run r30).

In the workload at TT the derivative draws 150.4 mW, as the base does
(149.2 mW), 133.2 mW of it in the macros at their analysis powers. Its
static drop is 1.23% (8.6 mV) on VDD and 1.19% (8.4 mV) on VSS (run r30),
with the supply taken at its M9 straps as in the base. Its M7 straps stand
3.072 um east of the base's, on the same free tracks between the top's
reserved ones, so that they cross every tag column (specification section
18.3); a top that drops straps onto the block's M9 sees the same M9 straps
every 10.8 um. Both figures rest on the macros' typical views.

A top should note that the miss queue's last stage and the fill input
registers stand at the west mouth of the centre channel, beside their
pins, and that the M7 reservation, the supply layers and the scan chains
are the base's.
