==============================
Reference fetch engine: runs
==============================

.. README.rst : table of the layout and sign-off runs

Each run that decided something has a record beside this table. Slack is at
SS in ``func`` for setup, at the configuration's own period, and at FF for
hold; area is the standard-cell area without taps, fill or macros. ``runs/signoff.csv`` holds the figures of the
last whole sign-off of each configuration (``rfe``, ``rfe-eco1``,
``rfe-eco2``, ``rfe-eco1-metal``, ``rfe-1200``, ``rfe-lp``, ``rfe-compact``), written by its
``--record``.

The runs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01
     - RTL of 07:01, RFE_READS 4, flow 8dfd783
     - place
     - +46 ps
     - 0
     - -
     - 120% peak (estimate)
     - -
     - 9,317
     - 57,612
   * - r02
     - RTL 990588f, flow 556c067, RFE_READS 3 and 4
     - cts, hold repair
     - +6 ps (3), +30 ps (4)
     - 0
     - +10 ps
     - -
     - -
     - -
     - 55,631 (3), 59,386 (4)
   * - r03
     - RTL 990588f, flow c6af5fa
     - finish, partial sign-off
     - +43.1 ps
     - 0
     - +3.4 ps
     - 0 edges
     - 0 markers
     - -
     - 55,803
   * - r04
     - RTL 2552b97, flow c6af5fa
     - whole sign-off, FAIL
     - +33.3 ps
     - 0
     - +4.9 ps
     - 0 edges
     - 0 markers
     - 9,135.9
     - 56,607
   * - r05
     - RTL 2552b97, flow 8dd4b0b
     - whole sign-off, FAIL on ir only
     - +53.6 ps
     - 0
     - +3.6 ps
     - 0 edges
     - 0 markers
     - 9,093.8
     - 56,535

   * - r06
     - RTL 9eb97c9, bench of ebb8752
     - function checks (mutants)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r07
     - RTL and flow of e306c83, grid trials; tag clock gates, a2f727b
     - power and ir alone; route (9 and 16 edges over, then 0)
     - +23 ps (extracted, flow)
     - 0
     - +2 ps (flow)
     - 0 edges (last trial)
     - 0 violations
     - 9,104.4
     - 56,297
   * - r08
     - RTL a2f727b, flow e5f1317
     - whole sign-off, PASS (second run; the first failed on the pending list)
     - +31.9 ps
     - 0
     - +4.4 ps
     - 0 edges
     - 0 markers
     - 9,104.4
     - 56,297

   * - r09
     - RTL a2f727b with eco/eco1.patch and eco/eco2.patch, ECO stages of 9a7012b
     - ECO 1 and ECO 2 to GDS on the r08 base; equivalence check EQUIVALENT
     - +19 ps, +23 ps (extracted, flow)
     - 0
     - +2 ps, +2 ps (flow)
     - 0 edges
     - 0 violations
     - -
     - 56,319; 56,330
   * - r10
     - layouts of r09
     - whole sign-off of ECO 1 and ECO 2, both PASS
     - +31.9 ps, +31.6 ps
     - 0
     - +4.4 ps, +4.4 ps
     - 0 edges
     - 0 markers
     - 9,106.3; 9,110.4
     - 56,319; 56,330

   * - r11
     - clean clone of c3ad223
     - base, ECO 1 and ECO 2 rebuilt to GDS; DEF, netlist and routed database byte for byte those of r08 and r09
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - r12
     - clean clone of abebae9 (release 1.0)
     - ``make signoff``: base, ECO 1 and ECO 2 to GDS, three whole sign-offs with the release bars, all PASS; own checks pass
     - +31.9 ps; +31.9 ps; +31.6 ps
     - 0
     - +4.4 ps each
     - 0 edges
     - 0 markers
     - 9,104.4; 9,106.3; 9,110.4
     - 56,297; 56,319; 56,330

   * - r13
     - routed base of release 1.0, ``eco/eco1_metal.patch``, flow of this run
     - ECO 1 in metal only to GDS: 0 cells added, removed, resized or moved, 84 spare cells used; whole sign-off PASS (``--record``); own checks pass
     - +31.9 ps
     - 0
     - +4.4 ps
     - 0 edges
     - 0 markers
     - 9,104.4
     - 56,297

   * - r14
     - clean clone of 491fe3d (release 1.1)
     - ``make signoff``: base, ECO 1, ECO 2 and ECO 1 in metal only to GDS, four whole sign-offs with the release bars, all PASS; own checks pass; equivalence check of the metal-only netlist EQUIVALENT
     - +31.9 ps; +31.9 ps; +31.6 ps; +31.9 ps
     - 0
     - +4.4 ps each
     - 0 edges
     - 0 markers
     - 9,104.4; 9,106.3; 9,110.4; 9,104.4
     - 56,297; 56,319; 56,330; 56,297

   * - r15
     - grade ``rfe-1200`` at 833 ps, base's flow and floorplan, commit b2c8500
     - placement trial with a trial hold repair; tree, routes and GDS; sign-off ``slack``, ``electrical``, ``frozen``: hold FAIL at the ports and in ``shift``
     - -34.3 ps placed; +26.3 ps at sign-off
     - -0.387 ns placed; 0
     - -14.3 ps (FF, with the 10 ps port margin)
     - 0 edges
     - 0 markers
     - 9,274.7
     - 58,617

   * - r16
     - grade ``rfe-1200``, flow of afc8507 (port margin, constraints read again on extracted wires)
     - whole sign-off PASS (``--record``); own checks pass
     - +12.5 ps
     - 0
     - +4.1 ps
     - 0 edges
     - 0 markers
     - 9,280.0
     - 58,831

   * - r17
     - clean clone of 996b066 (release 1.2)
     - ``make signoff``: the four released configurations and the grade ``rfe-1200`` to GDS, five whole sign-offs with the release bars, all PASS; own checks pass; ``make views`` with the grade's LEF pins equal to the base's
     - +31.9 ps; +31.9 ps; +31.6 ps; +31.9 ps; +12.5 ps
     - 0
     - +4.4 ps each; +4.1 ps (grade)
     - 0 edges
     - 0 markers
     - 9,104.4; 9,106.3; 9,110.4; 9,104.4; 9,280.0
     - 56,297; 56,319; 56,330; 56,297; 58,831
   * - r18
     - RTL of f3ccc4f to 85ee279, ``rfe-lp``
     - bench workload, edge count of four enables; gate mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19
     - ``rfe-lp``, RTL 85ee279, flow of e7258bd
     - place, trial hold repair
     - +60.6 ps
     - 0
     - +10.1 ps
     - 112% peak (estimate)
     - -
     - 8,881.1
     - 54,433
   * - r20
     - ``rfe-lp``, flow of e7258bd
     - whole sign-off FAIL (port skew 52.8 ps at SS, no record row)
     - +28.4 ps
     - 0
     - +3.5 ps
     - 0 edges
     - 0 markers
     - 9,297.6
     - 58,421
   * - r21
     - ``rfe-lp``, flow of d8e1737 (trunk nodes BUFx12)
     - whole sign-off PASS (``--record``)
     - +60.3 ps
     - 0
     - +4.2 ps
     - 0 edges
     - 0 markers
     - 9,209.5
     - 57,487
   * - r22
     - clean clone of 74bdf81 (release 1.3)
     - all six configurations to GDS, file sums equal to r17's and r21's; ``rfe-lp`` whole sign-off PASS with the release bars; views of all six; ``make signoff`` not ended
     - +60.3 ps (``rfe-lp``)
     - 0
     - +4.2 ps (``rfe-lp``)
     - 0 edges
     - 0 markers
     - 9,209.5 (``rfe-lp``)
     - 57,487 (``rfe-lp``)
   * - r23
     - r22's databases of the base (r12's layout) and ``rfe-lp`` (r21's layout), sign-off's SPEF
     - analysis of the r21 and r12 databases: clock skew read back, tree stage replayed in scratch
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r24
     - fresh clone of c4b5fa4, ``make signoff THREADS=8``
     - six layouts to GDS, six whole sign-offs with the release bars (one killed, run again alone: PASS)
     - +12.5 to +60.3 ps
     - 0
     - +4.1 to +4.4 ps
     - 0
     - 0 violations; pass
     - -
     - -
   * - r25
     - ``rfe-compact``, base netlist of r17, flow 03448af, five placements
     - floorplan, place, trial hold repair; tree for the usage map
     - +65.1 ps (ideal clocks)
     - 0
     - +10.1 ps
     - 0 edges, fullest gcell 82.7%
     - -
     - 8,877
     - 54,399
   * - r26
     - ``rfe-compact``, r25's placement, flow 03448af
     - finish, partial sign-off (timing, clocks, electrical, layout, frozen)
     - +45.5 ps
     - 0
     - +3.5 ps
     - 0 edges
     - 0 router violations
     - 9,129
     - 56,402
   * - r27
     - ``rfe-compact``, r26's layout rebuilt at c5b5d79, whole sign-off with ``--record``
     - SIGNOFF FAIL on static drop (VDD 11.62% at tag macros 1 and 5); 28 checks pass; own checks pass
     - +45.5 ps
     - 0
     - +3.5 ps
     - 0 edges
     - 0 violations; DRC and LVS pass
     - 9,129
     - 56,402
   * - r28
     - ``rfe-compact`` attempt 2: M7 straps 48 tracks east so that every tag column takes M6 to M7 vias; whole sign-off with ``--record``
     - SIGNOFF PASS, 29 checks; drop 1.18% VDD, 1.19% VSS; own checks and views pass
     - +35.8 ps
     - 0
     - +2.6 ps
     - 0 edges
     - 0 violations; DRC and LVS pass
     - 9,151
     - 56,243
   * - r29
     - release run of 9a4f272 from a fresh clone, all seven configurations, ``make signoff THREADS=8``
     - exit 0 in 3 h 53 min; SIGNOFF PASS with the release bars for all seven; own checks pass; files equal r17's, r21's and r28's sums
     - +12.5 to +60.3 ps
     - 0
     - +2.6 to +4.4 ps
     - 0
     - 0 violations; pass
     - -
     - -
   * - r30
     - tracker mend (e8b01d7): bench before and after in every configuration's bench; all seven laid out again, the grade with the derivative's tree settings (90507a6); whole sign-offs with ``--record``
     - SIGNOFF PASS for all seven (28 and 29 checks); own checks, views and CI pass
     - +23.1 to +47.3 ps
     - 0
     - +3.0 to +3.8 ps
     - 0 edges
     - 0 violations; DRC and LVS pass
     - 9,155 to 9,309
     - 57,331 to 58,467
   * - r31
     - release run of a64e18d from a fresh clone, all seven configurations, ``make signoff THREADS=8``; the grade's sign-off again alone
     - exit 2 in 1 h 49 min: six SIGNOFF PASS with the release bars, the grade's killed out of memory; alone, the grade's SIGNOFF PASS with the release bars; own checks pass; files equal r30's
     - +23.1 to +47.3 ps
     - 0
     - +3.0 to +3.8 ps
     - 0
     - 0 violations; pass
     - -
     - -
   * - r32
     - RTL of 3ce7019 and a copy with the output stage's idle fault; packet wait bench of 0d2cbd7; CI of f7fd50d
     - bench on the fault 12 of 12 pass; packet wait bench 10 of 10 pass on the RTL and 0 of 10 on the fault, the data path's unit bench likewise; CI 23 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Records: ``r01_trial_placement.rst``, ``r02_sizing.rst``,
``r03_first_route.rst``, ``r04_first_signoff.rst``, ``r05_signoff.rst``,
``r06_mutants.rst``, ``r07_ir_grid.rst``, ``r08_signoff.rst``,
``r09_eco_stages.rst``, ``r10_eco_signoff.rst``, ``r11_clean_rebuild.rst``,
``r12_release.rst``, ``r13_eco1_metal.rst``, ``r14_release.rst``,
``r15_grade_trial.rst``, ``r16_grade_signoff.rst``, ``r17_release.rst``
(file sums of its outputs in ``r17_release.sha256``), ``r18_lp_edges.rst``,
``r19_lp_place_trial.rst``, ``r20_lp_attempt1.rst``, ``r21_lp_signoff.rst``,
``r22_release.rst``, ``r23_clock_tree.rst``, ``r24_release.rst``,
``r25_compact_place_trial.rst``, ``r26_compact_tree_route.rst``,
``r27_compact_signoff.rst``, ``r28_compact_attempt2.rst``,
``r29_release.rst``, ``r30_tracker_mend.rst``,
``r31_release_check.rst`` and ``r32_pkt_wait_bench.rst``. Pictures of the trials are under
``runs/images/``.
