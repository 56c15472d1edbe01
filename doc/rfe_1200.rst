.. rfe_1200.rst : the 1.2 GHz speed grade rfe-1200

16. Speed grade rfe-1200 (release 1.2)
======================================

The grade ``rfe-1200`` is the same block clocked at 833 ps (1.2 GHz) in
``func``. Its RTL (``RFE_READS`` = 3), bench, macros, outline, pins, M7
reservation, supply pins, scan chains, modes, clock name and reset are the
base's, and the port budgets stay in ps, since the neighbours' delays do not
shrink with this block's clock. It is pin-compatible with the base: the
chip's floorplan takes either layout. Its timing views and clock insertion
are its own, and a top balances to the grade's views.

The grade has its own synthesis, floorplan, placement, tree and routes in
``build/rfe-1200/``. The base's stage scripts run unchanged, with the
grade's constraints, its settings (``flow/rfe_1200.tcl``) and the base's
pins given to them by ``grade/rfe_1200.mk``. Its sign-off configuration is
``signoff/rfe_1200.toml``, with a design description of its own
(``designs/rfe_1200.json``) whose clock is 833 ps, so that the bench and the
power workload run at the grade's period.

16.1 Budgets
------------

The stage budget at SS is derived in the table below, with the kit's figures
for an RVT scan flop.

================================= =========
Item                              ps
================================= =========
period                            833
setup uncertainty                 -28
OCV, 5% of a launch and capture   about -40
scan flop clock to output, setup  about -130
logic and wire per stage          about 635
================================= =========

An LVT flop gives back about 25 ps. A data macro's read stage keeps about
450 to 500 ps after the macro's 240 ps of clock to output (typical view with
its 10% derate). The port budgets leave the inside of the block the time
below, before OCV and the port's own flop.

============================ ============ ============ ==================
Ports                        Budget       Inside       Register
============================ ============ ============ ==================
``cmd_*``, ``core_rst_n``    380 ps in    425 ps       north edge
``row_*``                    380 ps out   425 ps       east edge
``fill_*``, ``miss_ready``   500 ps in    305 ps       west edge
``miss_*``, ``fill_ready``   470 ps out   335 ps       west edge
============================ ============ ============ ==================

16.2 Constraints
----------------

``constraints/rfe_1200_func.sdc`` sets the period to 833 ps and reads the
base's ``func`` constraints. It also lowers every port's minimum delay from
0 to -10 ps, so that each port path keeps 10 ps of hold at every corner for
a top that times the block flat. The limits allow a minimum delay at or
below 0. ``shift`` is the base's, at 10 ns.

16.3 Layout
-----------

The floorplan places the macros, rows, taps, grid and M7 reservation as the
base's does, and copies every signal pin (704 pins: name, layer, rectangle
and status) from the base's final DEF (``scripts/pins_from_def.tcl``). The
stages that follow are the base's. Three settings differ, all in
``flow/rfe_1200.tcl``:

- The route and finish stages read the constraints again on extracted
  wires, before the last repair and before the reports. Read after the
  tree and before extraction, as the base reads them, the port budgets
  count from the register at the estimated tree's mean arrival, and the
  grade's port hold looked 13 to 30 ps better than sign-off found (run r15).
- The repair on extracted wires keeps 4 ps of hold in place of 2, since the
  reference register of the port budgets moves with each round of repair.
- The tree takes the macro clock buffers and tag gates as sinks, with a
  BUFx16f root and trunk cells, as the compact derivative's does (section
  18). With the base's tree the path from stage C of tag lookup through the
  stall into a tag macro's read address lost 143 ps to the clock and missed
  by 26.4 ps at SS after the finish stage (run r30).

16.4 Results
------------

The grade's layout of the mended tracker was signed off in run r30
(SIGNOFF PASS with ``--record``, 29 checks), with the figures of the table
below; its first layout, run r16, had given +12.5 ps at SS. Timing is
sign-off's, on extracted parasitics with 5% OCV. Power and drop rest on the
macros' typical views and are estimates.

=============================== ========================== ==================================
Figure                          Limit                      rfe-1200 (run r30)
=============================== ========================== ==================================
setup slack, func SS            at least 0                 +23.1 ps
hold slack, func FF and SS      at least 0, and 10 ps more +3.8 ps and +18.6 ps
                                at every port
setup slack, shift SS           at least 0                 +4.91 ns
hold slack, shift FF and SS     at least 0                 +2.1 ps and +15.0 ps
port budgets                    380, 500 and 470 ps from   sign-off's sdc, slack and clocks
                                the mean clock arrival     pass
port skew, func SS              sign-off's                 10.3 ps
clock insertion, SS and FF      none, reported for the top 363.5 ps and 211.9 ps
clock skew, SS                  none                       18.8 ps
outline, pins                   the base's: die 256.5 x    sign-off's frozen (ports, pins,
                                205.2 um, every pin's      pin order, outline) and goals
                                place, layer and order     pass
placed cells, synthesised cells about 50,000 placed, 24    58,467 and 48,657; 24 macros
                                macros
utilisation                     46% at the start           48.5% final (9,309.2 um2 of cells)
SLVT share                      at most 35%                0% (LVT 32.1%)
routing, M7 reservation         M1 to M7, every third M7   0 violations, 0 signal or supply
                                track free                 shapes on reserved tracks
static drop, VDD and VSS        3%, macros at 6.8, 2.3 and 1.42% and 1.59% (11.2 mV)
                                1.2 mW
power, workload at TT           \-                         171.0 mW, 151.2 mW of it macros
DRC, LVS                        no class beyond a stock    pass (68,224 stock markers)
                                block's
bench figures at 833 ps         23, 46, 13                 23, 46, 12
coverage, mutants               90% of lines and branches; 100% and 99.3%; 100% and 95%
                                sign-off's bars
own checks                      layout checks, chain       6 of 6; 11,434 flops in 8 chains;
                                flush, four-state reset    pass; EQUIVALENT
                                check, proof of the final
                                netlist
=============================== ========================== ==================================

The worst setup paths at SS, at +23.1 to +24.8 ps, run from the command
front end's input register (``u_cmd.in_q``) into its first stage and from
the fill buffer's read pointer (``u_fill.rd_ptr[1]``) into issue's
credits (run r30). The fill path was the worst of run r16, where it ran
through the bank's claim and issue's busy test to the enables of banks 4
and 5 and shared its last 318 ps with the row-advance loop; a register
inside that loop is ruled out by the one-cycle row advance (section 4).

A top balances its clock to the grade's own views. The integration notes
(Reference fetch engine: integration notes, section 9) give the grade's
clock insertion beside the base's.

The grade's final layout and the global-route map of its tree database are
shown below (run r30). The map shows no edge over capacity, and the fullest
gcell uses 93.3% of its free tracks, at (152.8, 88.9) um.

.. figure:: images/rfe_1200_final.png
   :width: 70%
   :alt: Final layout of rfe-1200

   Final layout of rfe-1200 (run r30)

.. figure:: images/rfe_1200_congestion.png
   :width: 90%
   :alt: Global-route usage of rfe-1200

   Global-route usage of rfe-1200, share of free tracks in use per gcell
   (run r30)
