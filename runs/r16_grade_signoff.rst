===================================================
Run r16: whole sign-off of the 1.2 GHz grade, PASS
===================================================

.. r16_grade_signoff.rst : rfe-1200 with the port hold margin and the late reading of the constraints

The grade was built by ``make rfe-1200 THREADS=8`` with the flow of commit
afc8507, which has the two changes that run r15 called for: every port
keeps 10 ps of hold (minimum port delays of -10 ps in
``constraints/rfe_1200_func.sdc``), and the route and finish stages read
the constraints again on extracted wires before the last repair, which
keeps 4 ps of hold (``flow/rfe_1200.tcl``).
``make rfe-1200-signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
then ran the whole sign-off and the project's own checks (46 minutes).

1. Verdict
==========

The last lines of the sign-off and of the own checks are given below.

::

   PASS  frozen       4 of 4 items passed, 607 s
   PASS  slack        36 of 36 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  ir           2 of 2 items passed, 1879 s
   PASS  clocks       10 of 10 items passed, 2373 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfe-1200: 29 passed; not applicable: antenna, rebuilt, levels,
          faults, record

   check_vt: PASS SLVT 0 of 58831 cells, 0.00% (LVT 17227, 29.28%)
   check_m7: PASS 0 signal shapes on reserved M7 tracks
   6 passed, 0 failed
   chains hold 11426 flops, all 11426 scan flops of the netlist
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   equivalence check of the final netlist: EQUIVALENT, exit 0

The design is signed off at 833 ps with one attempt after the trial. The
pending list stays empty.

2. Figures
==========

The figures of the grade against the base's (run r08, whose layout release
run r14 rebuilt byte for byte) are given in the table below. Timing is sign-off's, on extracted parasitics with 5% OCV.

=============================== ========================= =========================
Figure                          base, 943 ps (r08, r14)   rfe-1200, 833 ps (r16)
=============================== ========================= =========================
setup slack, func SS            +31.9 ps                  +12.5 ps
hold slack, func FF, SS         +4.4 ps, +27.4 ps         +4.1 ps, +23.2 ps (ports
                                                          with 10 ps more)
hold slack, shift FF, SS        +4.4 ps, +15.7 ps         +4.1 ps, +12.4 ps
setup slack, shift SS           +6.09 ns                  +5.03 ns
clock insertion, skew (SS)      394.8 ps; 47.2 ps         371.9 ps; 50.9 ps
port skew, clock slew           25.6 ps; 26.4 ps          32.4 ps; 26.9 ps
synthesised, placed cells       47,995; 56,297            48,707; 58,831
cell area, utilisation          9,104.4 um2; 48.0%        9,280.0 um2; 48.4%
LVT, SLVT share of cells        19.6%, 0%                 29.3%, 0%
wire length, vias               595,408 um; 701,430       609,245 um; 706,474
router violations, drc          0; 0                      0; 0 (64,089 stock markers)
power, workload at TT           149.2 mW                  169.6 mW, 151.2 mW of it
                                                          macros
static drop, worst rail         1.18% (8.2 mV)            1.33% (9.3 mV)
bench figures                   23, 46, 12                23, 46, 12
=============================== ========================= =========================

Power and drop rest on the macros' typical views and the macro powers of
the grade's limits (6.8, 2.3 and 1.2 mW), so they are estimates. The LVT
share of the base is that of its final DEF read by the same check.

The grade's figures before and after the fix (r15 judged with the same
constraints, ``--only slack,electrical,frozen``) are given in the table
below.

=============================== ===================== =====================
Figure                          r15                   r16
=============================== ===================== =====================
setup slack, func SS            +26.3 ps              +12.5 ps
hold slack, func FF, SS         -14.3 ps, -15.1 ps    +4.1 ps, +23.2 ps
hold slack, shift FF, SS        -6.8 ps, -5.1 ps      +4.1 ps, +12.4 ps
hold cells after the tree       904                   1,103
routed cells                    58,617                58,831
=============================== ===================== =====================

The hold fix cost 13.8 ps of setup at SS. The placements of r15 and r16
gave the same slack (-34.3 ps, TNS -0.387 ns); after the tree r16 had 199
more hold cells, and its global-route repair ended with less in hand
(+3 ps against +13 ps in r15).

3. Timing
=========

The five worst paths of each mode and corner in sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, group ``core_clk``) are
given below.

::

   func SS setup   12.5 ps  u_fill.rd_ptr[1]        -> g_bank[5].u_mem.u_high/ce_in
                   12.8 ps  u_fill.rd_ptr[1]        -> g_bank[4].u_mem.u_low/ce_in
                   12.8 ps  u_fill.rd_ptr[1]        -> g_bank[5].u_mem.u_low/ce_in
                   13.5 ps  u_fill.rd_ptr[1]        -> g_bank[4].u_mem.u_high/ce_in
                   15.8 ps  u_tag.c_lk[43]          -> u_mtrk.mq_id[9]
   func SS hold    23.2 ps  u_cmd.e1_q[162]         -> u_xbar.xo_sb[2]
                   24.0 ps  u_out.row_data[45]      -> u_out.row_data[114]
                   26.5 ps  u_split.stage2_col[173] -> u_tag.valid_q[416]
   func FF hold     4.1 ps  fill_data[133]          -> u_fill.in_data[133]
                    4.4 ps  fill_data[134]          -> u_fill.in_data[134]
                    5.2 ps  cmd_data[124]           -> u_cmd.in_q[74]
   shift SS hold   12.4 ps  scan_in[3]              -> u_out.part_lanes[225]
                   15.9 ps  scan_in[0]              -> g_bank[4].rd_data[71]
   shift FF hold    4.1 ps  scan_in[0]              -> g_bank[4].rd_data[71]
                    5.5 ps  u_out.g_entry[4].entry_row[326] -> u_tag.valid_q[154]

The ``func`` hold figures of port paths hold the 10 ps margin on top:
``fill_data[133]`` keeps 14.1 ps at FF against a minimum delay of 0 ps.

The worst setup path is the fill path of the plan's list, from the fill
buffer's read pointer through the bank's claim and issue's busy test to the
enables of banks 4 and 5. Split by ``scripts/path_split.tcl`` on the final
database, with the flow's extraction (+9.4 ps there), it has 66.7 ps of
clock to output, 565.1 ps of cells in 24 cells, 40.9 ps of wire and no hold
pad. Its last 318 ps, from the pop decision (``_10983_``) on, are the tail
that it shares with the row-advance loop of run r15: two gates, a buffer
and four inverters that carry the decision west to the bank pairs, and the
enable gates at the macro. The
tag-to-tracker path (``u_tag.c_lk`` to ``u_mtrk.mq_id``) follows at
+15.8 ps. The ports are not limiting: the fill inputs carry up to 170 ps
of hold pads and keep +46 ps of setup.

4. Layout
=========

The grade's layout picture is ``doc/images/rfe_1200_final.png``. The
global-route map of its tree database (``doc/images/rfe_1200_congestion.png``)
shows no edge over capacity; the fullest gcell uses 87.5% of its free
tracks at (33.6, 83.8) um, in the pin channel of bank pair 0, and the
tightest places in the centre channel use 77 to 84%, as in the base.

The grade's LEF abstract (``make views``, run on the r16 layout) matches the
base's in all 706 pins, and its SS timing model gives a minimum period of
826.0 ps.

Not run in r16: the views' Liberty against a top, and the release bars,
which the release run r17 applies.
