=====================================================
Run r15: placement trial of the 1.2 GHz grade, 833 ps
=====================================================

.. r15_grade_trial.rst : the base's flow and floorplan at 833 ps, to sign-off's timing

The grade ``rfe-1200`` was built by ``make rfe-1200 THREADS=8`` at commit
b2c8500: the base's RTL, synthesis script, floorplan and stages, with
``core_clk`` at 833 ps in ``func`` and the pins copied from the base's final
DEF. Nothing else was changed for the grade. The placement was then judged
with a trial hold repair (``scripts/place_trial.tcl``, now ``make
rfe-1200-place-trial``), and the routed layout by ``signoff run
signoff/rfe_1200.toml -D grade=build/r15 --only slack,clocks,electrical,frozen``
with the constraints of commit ab53316, which add the grade's 10 ps of port
hold margin.

1. Synthesis and placement
==========================

Synthesis for 833 ps took 48,731 cells against the base's 48,019 at 943 ps,
with 14.4% LVT (base 10.9%) and no SLVT. Its own layout estimate gave
-2.8 ps. The placement figures are given in the table below (SS, ideal
clocks, estimated wires).

=================================== ==============================
Figure                              r15
=================================== ==============================
placed cells                        55,773 (base r14: 55,803)
setup after slew repair             -151 ps
setup after setup repair            -34.3 ps, TNS -0.387 ns
trial hold repair (10 ps margin)    161 pads, setup -34.3 ps
hold after the trial repair, FF     +10.1 ps (func), +14.1 ps (shift)
congestion estimate                 tightest area 107%, none over 115%
=================================== ==============================

The exit bar of the plan is -42 ps (5% of 833 ps) with the trial hold
repair, so the placement passed it with 7.7 ps in hand. The pads of the
trial repair, at ideal clocks, lie on no critical path.

The worst paths by endpoint class, each split into the launch (clock to
output of the start register, or the port's input delay), cells, wires and
hold pads, are listed below in ps (``place_trial_paths.rpt``).

::

   class              slack  launch   cells  wires  pads  start -> end
   register-macro     -34.3    65.3   654.0   70.0   0.0  u_tag.c_lk[2]  -> g_bank[4].u_mem.u_low/ce_in
   register-macro     -33.4    58.0   648.6   81.8   0.0  u_tag.c_lk[42] -> g_bank[4].u_mem.u_low/addr_in[2]
   register-register  -12.1    75.8   690.0    9.0   0.0  u_tag.c_lk[44] -> u_mtrk.mq_id[4]
   register-register   -6.0    56.9   706.4    6.6   0.0  u_tag.c_lk[55] -> u_mtrk.mq_id[19]
   register-port      +35.1    68.0   198.0   33.8   0.0  u_mtrk.miss_data[17] -> miss_data[17]
   port-register      +62.4   508.3   154.7   36.9   0.0  miss_ready -> u_mtrk.miss_xfer_q
   port-register      +80.3   522.7   117.2   40.3   0.0  fill_valid -> u_fill.in_valid

The worst path is the row-advance loop: the tag result of stage C through
issue's pop decision to the data macro's enable and address of banks 4 and
5 (south row, columns 0 and 1), 654 ps of cells (25 cells, of which seven
inverters carry the select across about 150 um) and 70 ps of wire, with the
macro's 50 ps setup. The fill path of the plan's list (``u_fill.rd_ptr`` to
the pins of bank 4) is not among the four worst of its class here; in
sign-off below the read pointer's worst path ends in the issue queue
(``u_issue.rq[103]``, +29.7 ps). The west-edge inputs keep +62 ps and more.
No class is limited by a hold pad at this stage.

The layout picture (``runs/images/r15_place.png``) shows the logic in the
north-east, around the tag cluster, and along the centre channel; the
south-east corner holds only the taps. The global-route map of the tree's
database (``runs/images/r15_congestion.png``, ``make congestion-map``) shows
no edge over capacity; the fullest gcell uses 84.3% of its free tracks, at
(175.0, 90.1) um in the centre channel, and the edges at 100% lie in the
centre channel (M2, M4), at the pin channel of bank pair 0 (M3, M5 at
x = 34.8 um) and along the north edge (M6).

2. Tree and routes
==================

The stages' own figures are given in the table below.

=================================== ==============================
Figure                              r15
=================================== ==============================
cells after the tree, hold cells    58,198; 904 hold cells
setup after the tree (estimated)    -57 ps (func SS)
setup at global route               -36 ps, then +13 ps after repair
setup, hold on extracted wires      +21 ps (func SS), +3 ps (FF)
routed cells, area                  58,617; 9,274.7 um2
router violations, M7 reservation   0; kept
clock insertion, skew (SS)          375.8 ps mean; 51.3 ps midway
port registers                      645, farthest +31.1 ps from the mean
=================================== ==============================

3. Sign-off's timing
====================

Sign-off passed ``frozen`` (ports, pins, pin order and outline against the
base's final DEF) and ``electrical``. Setup met at every corner, with
+26.3 ps at SS in ``func`` (``u_cmd.fp[76]`` to ``u_split.stage1_below[14]``),
so the base's flow closes setup at 833 ps unchanged. Hold failed in both
modes, as below.

::

   fail hold/func/SS:  -15.1 ps, fill_beat[0] to u_fill.in_beat[0]; 1 endpoint
   fail hold/func/FF:  -14.3 ps, fill_beat[0] to u_fill.in_beat[0]; 40 endpoints, 104.3 ps in all
   fail hold/shift/SS:  -5.1 ps, fill_beat[0] to u_fill.in_beat[0]; 2 endpoints
   fail hold/shift/FF:  -6.8 ps, scan_en to spare_island18_flop0/SE; 7 endpoints

The ``func`` misses include the 10 ps of port margin that the layout was
not built for. The ``shift`` misses have no margin in them. Both come from
where the port budgets count from: the flow read its constraints after the
tree and before extraction, so the reference register of
``at_mean_arrival`` was the one at the mean of the estimated tree. Sign-off
reads them on the extracted layout. Read again on the r15 database after
extraction, the flow's own timer gave the same misses (func FF -15.5 ps,
func SS -16.6 ps, shift SS -6.6 ps, shift FF -6.3 ps), where its report
before had +3 to +24 ps.

4. Fix
======

The route stage now takes two values from the grade's settings
(``flow/rfe_1200.tcl``): the constraints are read again on extracted wires
before the last repair (``reread_on_extraction``), and that repair keeps
4 ps of hold in place of 2 (``routed_hold_margin``). The finish stage reads
them again before its reports. The base keeps its values, so its layout is
unchanged. The result is run r16.

Not run in r15: the whole sign-off, the views and the own checks.
