.. eco1_metal.rst : ECO 1 made in metal only on the base's spare cells

15. Fill priority in metal only (release 1.1)
=============================================

Release 1.1 makes ECO 1 (section 13) a second way: as a metal-only revision
of the release 1.0 base. It serves the case in which the fabric owner's
approval comes after the base layers are fixed. No cell is added, removed,
moved or resized, and fill, taps and ties keep their places and masters.
Only the connections of spare cells, the D pins of the eight claim flops and
the wires and vias of M1 to M7 change. The function is ECO 1's, from the same
patch (``eco/eco1_metal.patch`` is a link to ``eco/eco1.patch``), so the
behaviour, the ports and the tests of section 13 hold unchanged.

15.1 Spare cells of the base
----------------------------

The base holds 50 spare islands of nine cells each (450 cells). An island
holds two scan flops on ``core_clk`` (sinks of the clock tree and links of
the scan chains), one each of NAND2, NOR2, AOI22 and AO22, two inverters and
one tie cell that holds every input low. Ten islands stand beside the eight
fill claims, within 11 um of every claim flop, one beside the
acknowledgement path, and the rest on a grid over the core.

15.2 Mapping
------------

Each bank's change is written with the spare kinds alone. The age flops have
only an inverted output, so ``q0 = ~fill_age[0]`` and ``q1 = ~fill_age[1]``.
``d0`` is the base's claim next state and ``nd0`` the net before its
inverter, ``wait`` is ``~rst & wr_req & ~claim`` and ``nwait`` its
complement, which the base carries as a net. The stage finds ``wait`` or
``nwait`` by proof among the nets of ``d0``'s cone. The gates of one bank are
given in the table below.

================ ================================= ================ ========
Net              Function                          Spare kinds      Islands
================ ================================= ================ ========
``old``          ``fill_age == 3``, ``~(q0 | q1)`` NOR2, AOI22 with within
                                                   pairs joined, or 80 um
                                                   AO22 on ``~q0``,
                                                   ``~q1``
``waiting``      ``wait & ~old``                   NOR2 or AOI22 on within
                                                   ``nwait``, or    60 um
                                                   AO22 on ``~old``
claim D          ``d0 | wait & old``               AO22             near
``no_fill``      ``~(waiting & nd0)``              NAND2            near
``fill_age[0]``  ``~no_fill & q0``                 NOR2 on ``~q0``  near
D
``fill_age[1]``  ``~(no_fill | q1 & q0)``          AOI22            near
D
inverters        ``wait``, ``~q0``, ``~q1``,       INV              beside
                 ``~old``                                           the gate
================ ================================= ================ ========

``nd0`` arrives last, about 1,160 ps after the clock edge at SS, and passes
at most two spare gates to any flop. ``waiting`` arrives about 200 ps
earlier and ``old`` about 600 ps earlier, so those gates may stand further
off. A bank needs six two-input gates, two flops and two to four inverters.
The ten islands beside the claims hold 40 two-input gates. 38 of the 48 are
taken there, and ten come from islands 42, 43, 44 and 49, 33 to 71 um away.

The stage takes each function for every bank before the next, the function
with a single spare kind first, and each gate on the nearest free spare of
the kinds that can make it. A later option in a function's list, or one that
needs an inverter, counts as 5 um further away. Each rebuilt register input
is proven equal to the patched netlist's by SAT sweeping, and every register
input of the patched netlist is compared with the layout by random
simulation after the edit.

15.3 Result
-----------

The results of the stage and of the whole sign-off are given in the table
below (run r30, ``make eco1-metal`` and its whole sign-off with ``--record``
on the routed base of the mended tracker). On the base of release 1.0 the
revision gave SIGNOFF PASS with 29 checks in run r13 and with the release
bars in release run r14.

=============================== ============ ==================================
Figure                          Limit        ECO 1 in metal only
=============================== ============ ==================================
verdict, sign-off               SIGNOFF PASS PASS, 29 checks (r30)
cells added, removed, resized,  0 each       0, 0, 0, 0; 46 nets rerouted
moved
base layers, clock tree, pins,  frozen       unchanged against the base's final
ports, outline                               DEF, fill and taps included
spares used                     -            74 gates and 16 flops of 450
                                             spare cells
registers proven by the stage   all changed  24 of 24 (8 claims, 16 ages)
final netlist against the       equivalent   EQUIVALENT in the flow's
patched RTL                                  equivalence check; sign-off's
                                             equiv and rtl pass
setup slack, func SS            at least 0   +36.6 ps
hold slack, FF (func, shift)    at least 0   +3.0 ps
hold slack, SS (func, shift)    at least 0   +16.0 ps, +16.0 ps
slack at the 24 changed         at least 0   setup +29.1 ps, hold +36.6 ps at
registers' D pins                            the worst (stage, extracted)
static drop, worst rail         3%           1.17% (8.2 mV)
M7 reservation                  0 shapes     0 signal, 0 of 6,792 supply
                                             shapes on reserved tracks
scan chains                     base lengths 1,429 1,429 1,429 1,430 1,429
                                             1,429 1,429 1,430, flush passes
=============================== ============ ==================================

The spare flops keep their instance names, as the frozen base layers ask.
Renamed to the RTL's names in the layout, the same 16 flops count as 16
cells added and 16 removed, which the zero goals refuse (a trial with
``--only frozen,goals``). The flow's equivalence check needs the names
instead: on the netlist as written it ended INCONCLUSIVE after 1,321 s,
since no relation between the spare flops and the RTL's fill ages was found.
The stage therefore writes the pairs of names
(``reports/eco_register_names.txt``), and the check renames the 16 cells in
its own copy of the final netlist (``scripts/rename_instances.py``). It is
then EQUIVALENT in 26 s.

The revision is made by the stage ``flow/eco1_metal.tcl``. It is compared
with ECO 1 in the table below, both on the mended tracker's base and each
signed off with ``--record`` (run r30).

==================================== ============ ==================== ======================
Figure                               Limit        ECO 1 (r30)          ECO 1 in metal only
                                                                       (r30)
==================================== ============ ==================== ======================
verdict                              SIGNOFF PASS PASS, 29 checks      PASS, 29 checks
cells added, removed, resized, moved 0 each       39, 16, 0, 0         0, 0, 0, 0
                                     (metal only)
base layers, clock tree, pins        frozen       clock tree, pins     base layers (fill and
                                                                       taps too), clock tree,
                                                                       pins
spare cells used                     \-           41                   90 of 450 (74 gates,
                                                                       16 flops)
proof against the patched RTL        equivalent   equivalence check    equivalence check
                                                  EQUIVALENT;          EQUIVALENT; ``equiv``,
                                                  ``equiv``, ``rtl``   ``rtl`` pass
                                                  pass
setup slack, func SS                 at least 0   +36.6 ps             +36.6 ps
hold slack, FF (func, shift)         at least 0   +3.4 ps              +3.0 ps
slack at the changed registers       at least 0   not reported by the  setup +29.1 ps, hold
                                                  stage                +36.6 ps (stage)
static drop, worst rail              3%           1.17%                1.17%
chains                               base lengths 11,434 flops         11,434 flops, base
                                                                       lengths
==================================== ============ ==================== ======================

15.4 Spares after the revision
------------------------------

The spares left free after the revision on the base of release 1.0 are
given in the table below, by kind and by region (run r13). On the mended
tracker's base the stage used 90 spares, 74 gates and 16 flops (run r30);
this table and the map below were not made again for it.
An island's region is the unit that most of its 12 nearest registers belong
to. The ten islands beside the claims stand among the fill path's registers,
so they count under ``u_fill`` (seven), ``g_bank[*]``, ``u_issue`` and
``u_mtrk``.

================ ============== ============== ============== ==============
Region           Islands        Flops          NAND2, NOR2,   INV
                                before, after  AOI22, AO22
                                               before, after
================ ============== ============== ============== ==============
u_fill           10             20, 8          40, 13         20, 6
u_issue          1              2, 0           4, 0           2, 0
u_mtrk           1              2, 2           4, 1           2, 0
u_tag            3              6, 6           12, 3          6, 6
u_cmd            2              4, 4           8, 7           4, 4
u_split          3              6, 6           12, 12         6, 6
g_bank[*]        11             22, 20         44, 40         22, 20
u_xbar           10             20, 20         40, 40         20, 20
u_out            9              18, 18         36, 36         18, 18
total            50             100, 84        200, 152       100, 80
================ ============== ============== ============== ==============

The gates used were 13 AO22, 13 AOI22, 14 NOR2, 8 NAND2 and 20 INV. The
critical gates of every bank lie within 9.7 um of its claim flop, the
``waiting`` gates within 37.1 um and the ``old`` gates within 70.9 um.

The spare map below is drawn by ``scripts/spare_map.py`` from the final DEF
and the stage report of run r13. It shows the layout with the macros in grey
and the 50 spare islands, white where no cell is used and yellow to red as
more of an island's cells are used. Each claim flop, the spares that serve
it and the routed wires of the 84 nets that they drive are drawn in the
bank's colour, and the area around the claims is shown enlarged 10.6 times
on the right.

.. figure:: images/rfe_eco1_metal_spares.png
   :width: 90%
   :alt: Spare islands used by ECO 1 in metal only

   Spare islands used by ECO 1 in metal only (run r13)

15.5 ECO 2 after this revision
------------------------------

ECO 2 (section 14), taken after this revision, would not fit the spares
metal-only. Its release 1.0 stage copied 52 cells from the patched netlist's
structure, used 6 spare gates, added one repair buffer and placed 12
registers. Mapped onto the spare kinds, with each complex gate as two-input
gates (an AND or OR as an AO22 with a tied or joined pair), that is about
108 two-input gates, 41 inverters and 12 flops. Eight of the registers sit
on the descriptor entries' gated clock leaves, while every spare flop is on
``core_clk``, so each needs a hold path (an AO22 and two inverters) as
well: about 116 two-input gates, 57 inverters and 12 flops in all.

ECO 2's cells lie between x = 178 um and 227 um and y = 130 um and 177 um,
in the command front end and the splitter. The spares free after this
revision near them are given in the table below (distance from the nearest
of ECO 2's release 1.0 cells).

================ ========== ============== ========= =========
Distance         Islands    Two-input      INV       Flops
                            gates free
================ ========== ============== ========= =========
within 20 um     2          7              4         4
within 40 um     17         20             14        7
within 60 um     21         36             22        15
needed           -          about 116      about 57  12
================ ========== ============== ========= =========

Even at 60 um the two-input gates fall short by a factor of three. Without
this revision the 17 islands within 40 um would hold 68 two-input gates,
still too few. The count of the complex cells (10 AO32, 5 FA, 2 OA332 and
2 OA331 among them) is an estimate from the release 1.0 netlist, not a
build.

15.6 Spare plan of the next base revision
-----------------------------------------

The base's spare plan carried ECO 1 in metal alone, but only with islands
up to 71 um from the claims, and it would not carry a change of ECO 2's
size in the front end. The next base revision's plan should hold the
following.

- Two islands beside each claim in place of one. A bank's fill priority
  takes six two-input gates, two flops and up to four inverters, and one
  island holds four two-input gates, two flops and two inverters.
- More NOR2 and AOI22 than NAND2 in the claim islands. ECO 1 used 14 NOR2
  and 13 AOI22 (five of the latter as NOR2) against 8 NAND2.
- About 30 islands within 40 um of the command front end and the splitter,
  where a change at the ports' command decode lands, in place of the grid
  islands over the crossbar and the output stage (19 of them), which no
  change has used.
- XOR2, XNOR2, AO21 and OA21 spares beside the front end. ECO 2's counters
  and compares took five full adders and twelve AO32 or AO33 cells, each of
  which costs two to four gates of the present kinds.
- Spare flops on the gated leaves of the descriptor table, so that a new
  descriptor bit needs no hold path on ``core_clk``.
