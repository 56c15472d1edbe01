=========================================================
Run r26: clock tree and routes of the compact derivative
=========================================================

.. r26_compact_tree_route.rst : rfe-compact tree trials, routed layout, partial sign-off

The placement of run r25 was taken through the tree, route and finish
stages with 8 threads (``make rfe-compact THREADS=8``, flow of commit
03448af). Three trees were tried first on the same placement with 4
threads, each stopped after the tree stage. The routed layout was then
judged by sign-off's timing, electrical, layout and frozen groups
(``signoff run signoff/rfe_compact.toml -j 4 --only ...``).

.. image:: images/r26_compact_final.png
   :width: 420
   :alt: Final layout of rfe-compact

1. Tree
=======

Run r23 found the cause of the base's skew: the tree stage hung the 16 data
macros' BUFx12 and the 8 tag gates on inner nodes of the finished tree,
which the builder had sized without them. The derivative's tree stage
places them beside their pins before the build, on ``core_clk``, so that
the builder balances them as its sinks (``macro_clocks_as_sinks``). The
trees tried are given in the table below (tree stage reports, estimated
wires, SS).

============================================ ============ ========== ===============
Tree                                         insertion    skew       port registers
============================================ ============ ========== ===============
base's tree stage (on r25's third placement) 414.8 ps     59.0 ps    +34.9 ps
macro clocks as sinks, BUFx12 at most        409.2 ps     17.8 ps    -7.3 to +4.4 ps
and leaf clusters of 32 sinks within 60 um   441.8 ps     20.7 ps    +6.1 to +9.2 ps
macro clocks as sinks, BUFx16f root, trunk   341.3 ps     21.2 ps    -7.0 to +9.9 ps
============================================ ============ ========== ===============

With the macros as sinks the skew fell to a third. The insertion did not
fall with it: the derivative's ``core_clk`` pin lies 49.5 um east of the
die's centre, against 42.4 um in the base, and the tree with BUFx12 at
most took longer than the base's 396.3 ps (finish stage of run r08).
BUFx16f at the root and on the trunks took 68 ps off at the same skew,
and the same tree came out of the 8-thread run. Its builder placed 675
buffers, 541 of them leaves, 7 to 9 deep, and 952 hold buffers followed
against the base's 1,013.

2. Routes
=========

The global route left no gcell edge over the held-back capacity (tightest
area 104% of what the detailed router fills with ease, at (119.7, 88.9) um),
and the detailed route left no violation and no wiring fault. The figures
of each stage are given beside the base's (run r08's layout, rebuilt byte
for byte in run r17) in the table below.

=================================== ================== ==================
Figure                              base               rfe-compact
=================================== ================== ==================
cells after the tree and repair     56,211             56,202
cells after routing                 56,297             56,402
standard-cell area                  9,104.4 um2        9,129.2 um2
setup, func, SS (extracted)         +31.9 ps           +37.0 ps
hold, func and shift, FF            +4.4 ps            +4.0 ps, beyond 10 ps
                                                       at every port
insertion, SS and FF                396.3, 206.0 ps    342.2, 194.8 ps
skew, SS and FF                     47.1, 34.3 ps      30.4, 24.6 ps
port registers from the mean, SS    19.4 ps            12.9 ps
router violations                   0                  0
=================================== ================== ==================

The base's figures are the finish stage's, as the derivative's are; the
base's setup and hold are sign-off's of run r12.

3. Partial sign-off
===================

Sign-off's groups that were run on the routed layout are listed below.

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  clocks       10 of 10 items passed
   figures: ... setup_slack_ns=0.045534 hold_slack_ns=0.003453

Sign-off's figures are given beside the base's (run r12) in the table
below.

=================================== ================== ==================
Figure                              base (r12)         rfe-compact
=================================== ================== ==================
setup slack, func, SS               +31.9 ps           +45.5 ps
setup slack, shift, SS              +6.09 ns           +5.02 ns
hold slack, func and shift, FF      +4.4 ps            +3.5 ps, beyond 10 ps
                                                       at every port
hold slack, func and shift, SS      +27.4, +15.7 ps    +22.4, +22.4 ps
clock insertion, SS, TT, FF         394.8 ps at SS     341.3, 248.8,
                                                       195.8 ps
clock skew, SS                      47.2 ps            32.9 ps
port skew, SS                       25.6 ps            16.6 ps
placed cells                        56,297             56,402
utilisation                         48.0%              56.4%
wire length                         595,408 um         608,312 um
=================================== ================== ==================

The frozen check holds the ports and the pin order on each edge against
the base's final DEF. An earlier quick run on the layout of r25's third
placement, with the base's tree stage, gave +41.6 ps of setup and +4.0 ps
of hold (``--only slack,electrical``).

4. Worst paths
==============

The worst paths of sign-off's reports are given below beside the base's
(ps; the base's from run r21's record, read from r22's sign-off of r12's
layout). Sign-off's reports list output pins alone, so the derivative's
cells and wire are given together. The launch is the clock latency at the
start's clock pin, pads are the delays through the cells that hold repair
named ``hold``, and capture is the early latency at the end's clock pin
for setup and the late one for hold.

============================================================================ ====== ====== =========== ===== ======= =======
Path                                                                         Slack  Launch Cells, wire Pads  Arrival Capture
============================================================================ ====== ====== =========== ===== ======= =======
setup, func, SS: ``u_split.stage1_piece0_cols[1]`` to ``u_split.stage2_col[232]`` +45.5  373.2  807.0       0     1,180.2 310.3
setup, func, SS: ``u_split.stage2_col[30]`` to ``u_split.map_wdata[20]``       +47.1  370.2  797.3       0     1,167.5 311.5
setup, func, SS: ``u_split.stage2_comp`` to ``u_split.map_wdata[60]``          +48.5  366.4  807.6       0     1,174.0 319.3
base: ``u_split.stage2_comp`` to ``u_split.map_wdata[44]``                     +31.9  424.2  811.5       0     1,235.7 372.7
base: ``u_fill.rd_ptr[1]`` to bank 4's 256x32 macro (``ce_in``)                +35.9  444.7  735.1       0     1,179.7 340.9
base: ``u_cmd.e1_q[89]`` to ``u_cmd.fp[5]``                                    +37.4  433.2  804.5       0     1,237.8 362.0
hold, func and shift, FF: ``u_xbar.g_map[3].entry_lane[220]`` to              +3.5   173.2  44.8        0     218.0   208.4
``u_xbar.g_map[2].entry_lane[171]``
base, func: ``u_tag.c_lk[4]`` to tag macro 4 (``wdata_in[30]``)               +4.4   196.4  71.7        0     268.1   214.1
============================================================================ ====== ====== =========== ===== ======= =======

The derivative's worst setup paths are the splitter's lane map, one of the
base's worst classes, with the same logic depth (about 800 ps of cells at
SS) and 51 to 58 ps less launch latency. The fill read pointer's path into
bank 4, the base's second, no longer binds: bank 4's macro clock pins
stand 7.3 ps after the flops' mean at SS (finish stage), where the base's
macro buffer put them 32.8 ps before it. The worst hold path at FF is a
crossbar step between two leaves, with no pad, in both modes.

5. Not run
==========

The whole sign-off with ``--record`` follows in run r27, after the release
run r24, since two whole sign-offs side by side take most of the machine's
memory. DRC, LVS, power,
static drop, the bench and the proofs were not part of this run.
