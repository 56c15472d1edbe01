=================================================================
Run r25: floorplan and placement trial of the compact derivative
=================================================================

.. r25_compact_place_trial.rst : rfe-compact outline, regions, pins, placement at 943 ps

The compact derivative ``rfe-compact`` (specification, section 18) was laid
out from the base's synthesised netlist (``build/syn/rfe.v``, sha256
b0a1e486..., run r17's) through the floorplan and placement stages with 8
threads, as ``compact/rfe_compact.mk`` runs them, and judged with ideal
clocks and a trial hold repair (``scripts/place_trial.tcl``). Five
placements were made before the settings of commit 03448af were fixed;
the figures of the last one are those of the table in section 3. The
global-route usage map was drawn on the clock-tree database of the same
placement (``make congestion-map``), since the base's map of run r12 was
drawn there too. The floorplan's report and picture, the region budgets,
the trial and the map are those of that last placement.

.. image:: images/r25_compact_floorplan.png
   :width: 420
   :alt: First floorplan of rfe-compact with its macros and pins

1. Floorplan
============

The first floorplan report gives the outline and regions below
(``floorplan.rpt``).

::

   die_um            219.240 x 205.200
   core_um           213.840 x 200.880
   core_area_um2     42956.2
   cell_area_um2     8275.7 (scan netlist, before placement)
   macro_area_um2    14862.0
   utilisation_pct   53.86
   banks_east_um     149.020
   east_region_um    67.520
   centre_channel_um 32.880
   tag_cluster_um    44.320 x 33.600
   north_window_um   23.200 (149.020 to 172.220)
   reserved_m7       1142 tracks
   west_edge_regs    50 held to the centre channel's west mouth
   scan_swapped      11326 flops

The region budgets set the base's placement by unit against the room of
each region (``region_budget.rpt`` and ``region_placed.rpt``). The east
region takes 6,366.5 um2 of planned cells in 12,439.6 um2 of room, 51.2%
where the base's east region was at 35.1% overall. The placement then put
5,858.8 um2 there (47.1%) and 2,132.1 um2 in the centre channel (47.9%
against the base's 41.6%). Issue's cells moved towards the banks, 121 um2
into the north bank row's pair channels and 124 um2 into the centre
channel, and the crossbar took 220 um2 of the south bank row's channels
against the base's 96 um2.

2. Placements tried
===================

The four placements and what each decided are listed in the table below.

======= ================================================ ====================================================
Trial   Change                                           Result
======= ================================================ ====================================================
1       the base's placement settings                    +43.6 ps with 171 pads; 12 gcell edges over the
                                                         held-back capacity after the tree, all horizontal,
                                                         at the centre channel's east end (x 88 to 143 um)
2       global placement judged against the route        10 edges over, in the same place
        stage's held-back capacity
3       and a routability target of 0.9                  0 edges over; routed with 0 violations, +30 ps at
                                                         SS on extracted wires (quick sign-off +41.6 ps)
4       and the miss queue's last stage held to the      +65.1 ps with 141 pads; 0 edges over
        west mouth (50 registers)
======= ================================================ ====================================================

The overflow had a plain cause. The placer judged its routes against every
track, while the route stage holds back 30% of M2, 25% of M3 and 15% of
M4 to M7 for vias and pin access; it let the crossbar's lane stage and the
output stage spill into the channel's east end, where the four columns'
bank data already runs. A density cap on the channel could not be used:
the channel's fixed taps stand under a partial blockage, which legalisation
rejects (``DPL-0033``). A further placement with the tag cluster at the
west end of the east region, against bank 3, put the north pins' window
over the front end (57.5 um from a ``cmd_data`` pin to its input register,
median, against 73.9 um) but moved ``core_clk`` 39 um further east, and the
tree's insertion at SS rose from 414.8 ps to 472.9 ps (estimates after the
tree). It was dropped, since the insertion at SS may not exceed the base's.

3. Placement trial
==================

The trial's figures are given beside the base's in the table below (SS,
ideal clocks, estimated wires; the base's placement of run r17, judged by
the same script with its own constraints).

=================================== ================== ==================
Figure                              base (r17)         rfe-compact
=================================== ================== ==================
die area                            52,634 um2         44,988 um2
placed cells                        54,125             54,399
setup, func, SS, before pads        +26.5 ps           +65.1 ps
trial hold pads (10 ps margin)      2                  141
setup, func, SS, with pads          +26.5 ps           +65.1 ps
hold, func and shift, FF            +10.0 ps           +10.1 ps
port hold margin kept               none               10 ps, both modes
=================================== ================== ==================

The exit bar is -47 ps (5% of 943 ps); the placement passed it with
112 ps in hand. The derivative's 141 pads are the 10 ps of port hold that
it keeps, which the base does not. The worst paths by endpoint class, each
split into launch, cells, wires and pads, are listed below in ps
(``place_trial_paths.rpt``).

::

   class            slack_ps  launch   cells   wires   pads  start -> end
   register-macro       65.1    58.0   690.7    51.2    0.0  u_fill.rd_ptr[0] -> g_bank[3].u_dbank.u_mem.u_high/ce_in
   register-register    66.6    58.0   732.3    15.9    0.0  u_tag.c_lk[42] -> u_mtrk.mq_id[0]
   port-register       144.2   383.7   308.7    35.9    0.0  row_ready -> u_out.row_data[95]
   register-port       165.4    80.3   281.6     7.6    0.0  u_out.row_data[97] -> row_data[97]

The paths that the outline moves are named in the table below, beside the
base's worst path of each group (same trial, ps).

===================== ========= ============= =========================================================
Group                 base      rfe-compact   worst path of rfe-compact (cells, wires)
===================== ========= ============= =========================================================
north ports in        +193.0    +208.9        ``core_rst_n`` to ``u_mtrk.miss_valid`` (244.2, 52.9)
north port out        +274.7    +251.1        ``u_cmd.cmd_ready`` to ``cmd_ready`` (180.0, 16.1)
tag macro inputs      +67.9     +71.7         ``u_tag.c_lk[42]`` to tag 3's ``ren_in`` (693.1, 42.2)
tag macro outputs     +233.4    +210.6        tag 1's ``rdata_out[34]`` to ``u_tag.c_eq[3]`` (415.7, 4.1)
tracker to west edge  +65.8     +221.7        ``u_mtrk.miss_data[23]`` to ``miss_data[23]`` (149.3, 2.4)
west edge in          +135.6    +223.0        ``fill_valid`` to ``u_fill.in_valid`` (113.3, 6.5)
east edge in          +161.9    +144.2        ``row_ready`` to ``u_out.row_data[95]`` (308.7, 35.9)
east edge out         +171.0    +165.4        ``u_out.row_data[97]`` to ``row_data[97]`` (281.6, 7.6)
===================== ========= ============= =========================================================

The tracker's paths to the west edge gain 156 ps, because the miss queue's
last stage now stands beside its pins. Its 48 data bits then cross the
block inside, from the tracker, with the rest of their cycle.

4. Global-route usage
=====================

The usage map of the clock-tree database shows no gcell edge over the
held-back capacity. Its fullest gcell uses 82.7% of its tracks at
(113.4, 86.6) um, in the centre channel beside bank 7, against 88.9% in
the base's map of run r12; the tightest gcells lie along the channel, M2
carries 13.9% of its capacity and M6 26.0%.

.. image:: images/r25_compact_congestion.png
   :width: 480
   :alt: Global-route usage of rfe-compact after the tree

5. Not checked
==============

Clock latency and the tree's own pads are not in these figures, and the
first three trials' slacks came from the placement before the tree's
settings were fixed (run r26). The review of the specification's section
18 came after trials 1 to 3 (review table, CD-3 to CD-6).
