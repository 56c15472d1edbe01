==========================================================
Run r19: placement trial of the low-power revision, 943 ps
==========================================================

.. r19_lp_place_trial.rst : rfe-lp placed with its bank gates, trial hold repair

The revision ``rfe-lp`` was synthesised from the RTL of run r18's kept enable
(``make rfe-lp-synth``) and laid out through global and detailed placement
on the base's floorplan with the base's pins (``make rfe-lp-place
THREADS=8``). The placement was then judged with ideal clocks and a trial
hold repair (``scripts/place_trial.tcl``, ``make rfe-lp-place-trial``), as
the grade's was in run r15. The exit bar of the plan is -47 ps, 5% of
943 ps.

1. Synthesis and placement
==========================

Synthesis took 48,013 cells against the base's 47,995 (run r12), with eight
more clock gates (67), 11.2% LVT and no SLVT. The placement figures are
given in the table below (SS, ideal clocks, estimated wires).

=================================== ===================================
Figure                              r19
=================================== ===================================
placed cells                        54,433 (base: 54,125)
setup after slew repair             +6 ps
setup after setup repair            +61 ps, TNS 0
trial hold repair (10 ps margin)    169 pads, setup +60.6 ps
hold after the trial repair, FF     +10.1 ps (func), +10.1 ps (shift)
congestion estimate                 tightest area 112%, 1 track over 115%
=================================== ===================================

The placement passed the exit bar with 108 ps in hand. The shift figures
include the 10 ps of port hold margin that the revision keeps in both
modes.

2. Worst paths
==============

The worst paths by endpoint class, each split into the launch, cells,
wires and hold pads, are listed below in ps (``place_trial_paths.rpt``).

::

   class            slack_ps  launch   cells   wires   pads  start -> end
   register-register     60.6    83.3   736.7     3.7    0.0  u_cmd.in_q[34] -> u_cmd.e1_q[156]
   register-register     63.9   100.2   711.7     7.9    0.0  u_mtrk.ent_tag[116] -> u_mtrk.mq_id[13]
   register-macro        69.5    58.0   662.3    75.2    0.0  u_fill.rd_ptr[1] -> g_bank[4].u_dbank.u_mem.u_low/ce_in
   register-macro        73.2    68.3   641.6    81.8    0.0  u_tag.c_lk[43] -> g_bank[4].u_dbank.u_mem.u_low/addr_in[2]
   register-port        110.9    94.8   201.5    37.8    0.0  u_mtrk.miss_data[6] -> miss_data[6]
   port-register        148.8   383.4   291.9    59.1    0.0  row_ready -> u_out.row_sb[8]

The macro paths are the base's: the fill read pointer and the stage C
lookup into the enable and address of bank 4. With ideal clocks they keep
about 70 ps, which the bank gate's stage then has to leave in place
(review table, LP-1).

3. Gate enables
===============

The enable check of each bank gate and the worst path into its macros are
given below (func, SS, ideal clocks). The enables come from issue's
registers, stage C and the claims, and keep 284 to 507 ps; they are not the
paths that decide.

::

   g_bank[0].u_dbank.u_icg_mem.u_cell   enable   419.5 ps  macro inputs    82.1 ps
   g_bank[1].u_dbank.u_icg_mem.u_cell   enable   429.2 ps  macro inputs   119.1 ps
   g_bank[2].u_dbank.u_icg_mem.u_cell   enable   428.8 ps  macro inputs   145.5 ps
   g_bank[3].u_dbank.u_icg_mem.u_cell   enable   423.5 ps  macro inputs   161.5 ps
   g_bank[4].u_dbank.u_icg_mem.u_cell   enable   297.4 ps  macro inputs    69.5 ps
   g_bank[5].u_dbank.u_icg_mem.u_cell   enable   507.0 ps  macro inputs    83.3 ps
   g_bank[6].u_dbank.u_icg_mem.u_cell   enable   284.4 ps  macro inputs    90.5 ps
   g_bank[7].u_dbank.u_icg_mem.u_cell   enable   418.8 ps  macro inputs    82.9 ps

An earlier trial of the same flow, on the enable of r18's second row
(claims counted for a waiting head), gave +51.6 ps and enable checks of
317 to 444 ps.

4. Not checked
==============

Clock latency, the gates' own stage and the hold pads it brings are not in
these figures; they are judged after the tree.
