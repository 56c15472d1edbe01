====================================================
Run r21: second attempt of the low-power revision
====================================================

.. r21_lp_signoff.rst : rfe-lp with the tree's BUFx4 trunk nodes swapped, SIGNOFF PASS

The placement of run r19 was taken through the tree, routing and finish
stages with the flow of commit d8e1737, which swaps the inner tree nodes
that the builder made BUFx4 for BUFx12 in place (``trunk_buffer`` in
``flow/rfe_lp.tcl``), each stage by the command line of ``lp/rfe_lp.mk``
with 8 threads. The layout was judged by a whole sign-off with
``--record`` (``signoff run signoff/rfe_lp.toml -j 11 --record``) on
2026-12-22, which gave SIGNOFF PASS and wrote the revision's row of
``runs/signoff.csv``.

.. image:: images/r21_lp_final.png
   :width: 480
   :alt: Final layout of rfe-lp

1. Cause and fix
================

Run r20 failed sign-off's port register check at SS: 129 of 637 port
registers lay more than 47.15 ps (5% of the period) after the flops' mean,
the farthest 52.8 ps. Their branch ran through a level-3 node that the tree
builder had made a BUFx4; once the tree was evened out, it drove 14
branches and took 82 ps at SS. Four such nodes were found and swapped in
place for BUFx12, so that the tree kept its shape. Two other trials were
made on the same placement and dropped: a tree built without BUFx4 in the
buffer list (the builder then made another tree, port registers 44 to
49 ps late after the tree), and moving the late port registers' leaves or
the registers themselves one stage up (the added load made the rest of
their branches later, and the skew rose to 162 ps at SS).

2. Results
==========

The results are given against the base's and the first attempt's in the
table below (sign-off's figures).

=================================== ============== ============== ==============
Figure                              base (r12)     r20            r21
=================================== ============== ============== ==============
setup slack, func, SS               +31.9 ps       +28.4 ps       +60.3 ps
hold slack, func and shift, FF      +4.4 ps        +3.5 ps        +4.2 ps
port hold margin kept, both modes   none           10 ps          10 ps
port skew, func, SS                 25.6 ps        52.8 ps (fail) 39.3 ps
clock insertion, SS                 394.8 ps       386.5 ps       386.9 ps
clock skew, SS                      47.2 ps        93.0 ps        87.6 ps
power, workload, TT                 149.2 mW       109.1 mW       109.1 mW
static drop, TT                     1.18%          0.98%          0.98% (6.9 mV)
placed cells                        56,297         58,421         57,487
utilisation                         48.0%          48.4%          48.3%
router violations, DRC, LVS         0, pass, pass  0, pass, pass  0, pass, pass
=================================== ============== ============== ==============

The further figures, the tree's gates and the own checks follow in the
record of the release run.

3. Worst paths
==============

The revision's worst paths are taken from release run r22's sign-off of
this layout, whose files equal r21's byte for byte, since r21's own
reports were not kept. r22's figures were checked against this record
first and agree (setup +60.3 ps at SS, hold +4.2 ps at FF, port skew
39.3 ps, clock insertion 386.9 ps and skew 87.6 ps at SS). The base's
paths come from r22's sign-off of the base, whose layout is the one that
run r12 signed off, with the same worst slacks as r12 (+31.9 ps and
+4.4 ps).

Sign-off's reports list output pins alone, so each wire is folded into the
delay of the cell after it. Each path was therefore read again with every
pin by OpenROAD's timer on sign-off's inputs of its mode and corner (final
database, SPEF, libraries and constraints, propagated clocks, OCV), which
gave the same start, end and slack. The launch is the clock latency at the
launch flop's clock pin. Cells are the delays through the cells from that
pin to the end, the flop's clock-to-output included, and wire the delays
from each driver to the next input. Hold pads are the delays through cells
that the hold repair inserted. The hold repair of the tree and route stages
names each cell that it inserts ``hold`` and a number (BUFx2 and BUFx4,
1,918 of them in the revision and 1,124 in the base), while the buffers of
the setup and slew repairs are named ``rebuffer`` or ``load_slew``,
gates that it rebuilt ``remap``, and port buffers ``input`` or ``output``.
The pads were told apart by these names. None of the paths below passes
through a pad. Capture is the early clock latency at the end's clock pin.

The three worst setup paths at SS in ``func`` are given in the table
below (ps). Launch, cells, wire and pads add up to the data arrival.

==================================================================================== ====== ====== ===== ===== ==== ======= =======
Path                                                                                 Slack  Launch Cells Wire  Pads Arrival Capture
==================================================================================== ====== ====== ===== ===== ==== ======= =======
rfe-lp: ``u_tag.c_lk[43]`` to ``u_mtrk.mq_id[16]``                                   +60.3  412.8  762.7 16.3  0    1,191.8 356.9
rfe-lp: ``u_cmd.in_q[65]`` to ``u_cmd.e1_q[94]``                                     +60.5  419.8  798.8 11.1  0    1,229.7 354.8
rfe-lp: ``u_mtrk.ent_tag[56]`` to tag macro 4 (``ren_in``)                           +61.1  415.4  682.2 12.0  0    1,109.6 295.2
base: ``u_split.stage2_comp`` to ``u_split.map_wdata[44]``                           +31.9  424.2  801.4 10.1  0    1,235.7 372.7
base: ``u_fill.rd_ptr[1]`` to bank 4's 256x32 macro (``ce_in``)                      +35.9  444.7  696.5 38.6  0    1,179.7 340.9
base: ``u_cmd.e1_q[89]`` to ``u_cmd.fp[5]``                                          +37.4  433.2  802.2 2.3   0    1,237.8 362.0
==================================================================================== ====== ====== ===== ===== ==== ======= =======

The revision's worst paths are command and tag paths of the north-east, and
none of the base's three is among them. The base's worst class, the fill
read pointer to the macros of bank 4, no longer binds. The bank gate puts
bank 4's macro pins 13.0 ps before the flops' mean at SS, where the base's
macro buffer put them 32.8 ps before it (finish stage reports). The tag
macro at the end of the revision's third path is clocked 59 to 69 ps before
the flops' mean at SS (run r23), which shows in its early capture of
295.2 ps.

The worst hold path at FF in each mode is given in the table below (ps),
with the capture at the late clock latency.

==================================================================================== ====== ====== ===== ===== ==== ======= =======
Path                                                                                 Slack  Launch Cells Wire  Pads Arrival Capture
==================================================================================== ====== ====== ===== ===== ==== ======= =======
rfe-lp, ``func``: ``u_out.g_entry[3].entry_row[89]`` to ``u_out.skid_row[275]`` (SI) +4.2   183.7  43.6  1.0   0    228.4   220.5
rfe-lp, ``shift``: the same path                                                     +4.2   183.7  43.6  1.0   0    228.4   220.5
base, ``func``: ``u_tag.c_lk[4]`` to tag macro 4 (``wdata_in[30]``)                  +4.4   196.4  62.0  9.7   0    268.1   214.1
base, ``shift``: the same path                                                       +4.4   196.4  62.0  9.7   0    268.1   214.1
==================================================================================== ====== ====== ===== ===== ==== ======= =======

The revision's worst hold path is a scan chain step between two clock
leaves, whose scan-in check stays timed in ``func`` as well. Its capture
flop is clocked 36.8 ps after its launch flop at FF. The launch flop's
clock-to-output and wire (44.6 ps) cover that, the 8 ps of uncertainty and
the 5.5 ps hold time, less 9.9 ps of common path credit, with 4.2 ps to
spare. The base's worst hold path ends at a tag macro's data pin, whose
clock comes through the tag gate 17.7 ps after the launch flop's at FF.
Its data passes an inverter and a buffer of the setup repair
(``rebuffer589``, ``rebuffer590``) and no pad.

The worst path to each of these ends in the other layout is given in the
table below (ps, setup at SS and hold at FF in ``func``, read in the same
way). The scan chains and the repair differ between the layouts, so a hold
end can have another start.

==================================================================================== ====== ====== ===== ===== ==== ======= =======
End, and the other layout                                                            Slack  Launch Cells Wire  Pads Arrival Capture
==================================================================================== ====== ====== ===== ===== ==== ======= =======
``u_mtrk.mq_id[16]`` in the base, from ``u_mtrk.ent_tag[8]``                         +94.4  429.6  765.4 6.8   0    1,201.7 374.0
``u_cmd.e1_q[94]`` in the base, from ``u_cmd.in_q[65]``                              +96.0  426.5  755.2 18.1  0    1,199.8 371.3
tag macro 4 (``ren_in``) in the base, from ``u_tag.c_lk[43]``                        +73.9  430.2  694.9 11.6  0    1,136.7 329.4
``u_split.map_wdata[44]`` in rfe-lp, from ``u_split.stage2_col[29]``                 +132.1 455.1  738.1 15.8  0    1,209.1 394.9
bank 4's 256x32 macro (``ce_in``) in rfe-lp, from ``u_fill.rd_ptr[1]``               +83.1  414.0  693.3 37.3  0    1,144.7 352.3
``u_cmd.fp[5]`` in rfe-lp, from ``u_cmd.e1_q[144]``                                  +104.4 419.3  777.8 4.0   0    1,201.2 354.8
hold, ``u_out.skid_row[275]`` (SI) in the base, from ``u_split.map_wdata[128]``      +30.0  187.3  42.7  0.1   0    230.2   214.8
hold, tag macro 4 (``wdata_in[30]``) in rfe-lp, from ``u_tag.c_lk[4]``               +59.5  195.8  91.6  18.2  0    305.7   193.6
==================================================================================== ====== ====== ===== ===== ==== ======= =======

The revision's three setup ends keep 13 to 36 ps less slack than in the
base, and their capture clocks arrive 16 to 34 ps earlier than there. The
base's three setup ends keep 47 to 100 ps more in the revision.
