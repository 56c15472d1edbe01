==============================================================
Run r23: clock skew of the base and the revision, read back
==============================================================

.. r23_clock_tree.rst : why the final skew is far above the tree builder's estimate

The tree builder estimated 13.3 ps of skew for the base and 12.6 ps for the
revision ``rfe-lp``, while sign-off measured 47.2 ps (run r12) and 87.6 ps
(run r21) at SS. This run reads the released layouts back to find where the
difference arises. No layout was made or changed.

The inputs were the files of release run r22, whose base layout is run
r17's byte for byte (the layout that r12 signed off) and whose revision is
run r21's byte for byte. The revision's figures are taken from r22's
sign-off of that identical layout, since r21's own reports were not kept.
They equal r21's record. Setup slack is +60.3 ps (SS, ``func``), hold +4.2 ps
(FF, both modes), port skew 39.3 ps against the 47.15 ps bar, clock
insertion 386.9 ps and clock skew 87.6 ps. Those of the base equal r12's
(+31.9 ps, +4.4 ps, 25.6 ps, 394.8 ps, 47.2 ps).

Four kinds of reading were made, each with one thread:

- Timing runs of OpenROAD's timer on sign-off's own inputs for ``func``
  at SS and FF: the final database, the SPEF of ``parasitics/``, the
  libraries that sign-off read and the project's constraints, with
  propagated clocks and OCV. The clock tree was walked from ``core_clk``
  down through every buffer and gate, and the early and late arrival was
  read at each tree cell and each sink. These runs give sign-off's
  figures again exactly (skew 47.2 and 87.6 ps, mean insertion 394.8 and
  386.9 ps, setup +31.9 and +60.3 ps).
- The tree stage's databases (``cts.odb``), timed on the stage's own wire
  estimate.
- The tree stage replayed in a scratch folder on the r22 placements, with
  the released ``flow/cts.tcl`` and settings, timed after each of its
  steps. The builder gave the same buffer counts and the same estimate as
  in r22's logs (826 buffers and 13.3 ps, 741 buffers and 12.6 ps).
- The routed clock wires of each final DEF, by layer.

Skew below is the spread of the flops' clock arrival midway between early
and late, which is how sign-off's ``clock_skew_ns`` is counted. Latency of a
group is given against the flops' mean.

1. Cause
========

The builder's estimate holds for the tree that it builds. Timed right after
the build, on the same estimated wires, the flops lie 11.5 ps (base) and
11.7 ps (revision) apart at SS. The skew comes from what the tree stage
does to the tree afterwards, outside the builder's view.

- The macro clock pins are taken off ``core_clk`` before the build and hung
  on the finished tree afterwards. Each data macro pin gets a BUFx12 of its
  own, tapped two levels above the nearest leaf buffer, and each tag gate
  (ICGx4) is tapped three levels above. In the revision the bank gates
  (ICGx4) are hung on in the same way. These are 32 (base) or 24 (revision)
  large clock pins, each with 8 to 39 ps of wire delay at SS from its tap
  to the macro's pin channel, added on inner nodes that the builder sized
  for the load it saw. Skew rose to 71.3 ps in the base and 44.0 ps in the
  revision.
- The tree is then evened out (``repair_clock_tree -no_timing``), which
  resizes inner nodes, down as well as up. That took the base to 48.9 ps
  and the revision to 33.2 ps. Sign-off's 47.2 ps is the base's tree at
  this point.
- In the revision, the bank gates' taps and sizes are chosen only after
  that (``scripts/data_gate_taps.tcl``), and nothing evens the tree out
  again. Four gates moved to other taps and six changed size. Bank 7's gate
  went, as an ICGx5, onto ``clkbuf_leaf_3_core_clk``, which the evening-out
  had just turned from a BUFx8 into a BUFx4. That node drives 24.1 fF with
  a 103 ps slew and takes 75.0 ps at SS, against 41.5 ps as built. The
  1,880 flops below it (1,254 of ``u_out`` and 568 of ``u_split``, most in
  the south-east, among them the port registers of ``row_data``) came
  32.0 ps late on average and up to 46.5 ps late. The nodes that lost gates
  (``clkbuf_3_1__f``, ``clkbuf_3_2__f``) were left driving one branch each,
  and their 783 flops, 641 of them bank read registers, came 28 to 32 ps
  early. Skew rose from 33.2 ps to 93.3 ps.
- The in-place swap of BUFx4 inner nodes for BUFx12 (``trunk_buffer``)
  raised the revision's skew from 11.7 ps to 19.9 ps as soon as it was
  made. The BUFx4 node that it was written for in run r20 was itself left
  by the evening-out after the join.

Routing and extraction change neither the tree nor its balance. The
sign-off database holds the same 901 (base) and 808 (revision) tree cells,
drivers and sizes as the tree stage's. No hold pad or repair buffer stands
on a clock net: the 1,124 (base) and 1,918 (revision) cells named
``hold*`` all lie on data paths. Extracted wire delays per stage equal the
estimate within -6.4 to +5.6 ps, and all flops arrive 10 to 39 ps earlier
after extraction, so the skew changes by -1.7 ps (base) and -5.7 ps
(revision). The finish stage's own extraction gives 47.1 ps and 87.2 ps at
SS and 34.3 ps and 34.2 ps at FF, within 0.9 ps of sign-off's.

At FF both layouts have 35 ps of skew. The BUFx4 node under a heavy load
loses far more at SS than at FF (75.0 ps against 33.2 ps), and the
revision's excess skew shows at SS alone.

2. Skew through the tree stage
==============================

The flops' skew and mean insertion after each step of the tree stage are
given in the table below (SS, ``func``, estimated wires unless marked).

=========================================== =================== ===================
Step                                        base (r12 layout)   rfe-lp (r21 layout)
=========================================== =================== ===================
builder's own estimate                      13.3 ps             12.6 ps
as built, timer                             11.5 ps, 395.0 ps   11.7 ps, 378.1 ps
BUFx4 inner nodes swapped for BUFx12        -                   19.9 ps, 376.3 ps
macro buffers and gates joined              71.3 ps, 415.0 ps   44.0 ps, 392.4 ps
tree evened out                             48.9 ps, 421.3 ps   33.2 ps, 401.2 ps
bank gates' taps and sizes chosen           -                   93.3 ps, 411.0 ps
end of the tree stage (``cts.odb``)         48.9 ps, 421.3 ps   93.3 ps, 411.0 ps
finish stage, extracted                     47.1 ps, 396.3 ps   87.2 ps, 389.6 ps
sign-off, extracted                         47.2 ps, 394.8 ps   87.6 ps, 386.9 ps
sign-off, extracted, FF                     35.0 ps, 206.6 ps   35.1 ps, 203.4 ps
=========================================== =================== ===================

The repair of slew, setup and hold after the tree left the clock tree as
it was. In the base the evened-out tree and the stage's database are the
same cell for cell, and in the revision they differ only in the eight bank
gates.

3. Latency by sink group
========================

The latency of each group of sinks against the flops' mean is given in the
table below, as mean and range, from sign-off's inputs. Port registers are
the 645 registers that a port reaches through buffers alone (sign-off
checks 637 of them). Units are named by their instances. The east region
lies east of x = 171 um, the west region west of x = 85.5 um, and north is
above y = 102.6 um.

=========================== ====== ======================= ======================= ======================= =======================
Group                       Sinks  base, SS                rfe-lp, SS              base, FF                rfe-lp, FF
=========================== ====== ======================= ======================= ======================= =======================
data macro pins             16     -25.2 (-31.5, -18.6)    -5.8 (-13.5, +5.1)      -3.3 (-8.7, +4.7)       -2.4 (-10.3, +7.8)
tag macro pins              16     -39.4 (-71.5, -31.3)    -63.9 (-69.1, -58.9)    -9.7 (-33.7, -2.7)      -20.4 (-24.8, -17.2)
port registers              645    +2.4 (-15.2, +20.8)     +10.3 (-33.9, +39.3)    +1.9 (-9.3, +15.4)      +6.4 (-14.6, +13.9)
``u_cmd``                   1,359  -5.6 (-19.7, +8.7)      -4.2 (-16.2, +36.1)     -3.7 (-11.4, +7.0)      +0.6 (-6.1, +11.5)
``u_split``                 1,019  +2.2 (-8.3, +12.0)      +20.7 (-26.7, +39.8)    -0.3 (-7.5, +16.5)      +9.0 (-12.2, +14.5)
``u_tag``                   1,016  +5.2 (-5.1, +13.4)      +1.0 (-4.5, +36.7)      +4.3 (-1.3, +10.8)      +6.8 (-0.0, +12.7)
``u_mtrk``                  336    +8.7 (-0.3, +20.8)      +0.3 (-1.3, +4.7)       +5.6 (+2.2, +15.4)      +7.9 (+5.4, +10.2)
``u_issue``                 491    +9.1 (-3.8, +21.6)      -1.5 (-4.4, +2.1)       +7.3 (-0.8, +15.8)      +5.1 (+0.1, +10.4)
``u_fill``                  870    +10.9 (-10.7, +20.8)    +2.9 (-2.3, +5.7)       +8.6 (-10.0, +15.2)     +3.8 (-4.9, +8.0)
``g_bank[*]``               1,296  -6.9 (-25.6, +20.9)     -16.4 (-36.6, +9.0)     -5.7 (-16.0, +15.3)     -8.4 (-17.2, +7.6)
``u_xbar``                  2,252  +2.3 (-8.7, +12.1)      -7.2 (-27.3, +36.4)     +2.3 (-6.3, +9.2)       -6.9 (-18.6, +13.0)
``u_out``                   2,686  -5.0 (-25.3, +15.8)     +7.2 (-36.9, +46.5)     -3.7 (-17.2, +17.9)     +0.4 (-15.1, +15.3)
flops behind a unit gate    6,067  -4.0 (-25.6, +12.1)     -6.7 (-36.6, +46.5)     -2.8 (-17.2, +8.8)      -5.5 (-18.6, +15.3)
flops on no gate            5,359  +4.6 (-15.2, +21.6)     +7.5 (-41.1, +39.8)     +3.2 (-11.9, +17.9)     +6.2 (-19.7, +15.1)
north-west region           989    +4.6 (-13.5, +15.5)     +2.1 (-11.5, +5.7)      +3.3 (-9.9, +13.4)      +1.3 (-9.7, +7.8)
north centre                1,916  +2.5 (-25.3, +21.6)     -7.2 (-31.7, +38.5)     +2.4 (-17.2, +15.8)     -2.7 (-18.3, +15.1)
north-east region           3,926  +0.2 (-19.7, +21.5)     +2.2 (-21.7, +46.5)     -0.1 (-11.4, +15.7)     +3.8 (-18.6, +15.3)
south-west region           723    +1.1 (-25.6, +15.3)     -7.6 (-37.9, +9.0)      +0.6 (-14.7, +12.7)     -3.2 (-17.2, +4.1)
south centre                752    -0.6 (-20.9, +15.8)     -14.3 (-41.1, +32.7)    +0.9 (-16.0, +17.9)     -8.0 (-19.7, +9.6)
south-east region           3,120  -3.4 (-17.5, +12.0)     +6.8 (-21.3, +46.5)     -2.7 (-11.0, +16.5)     -0.7 (-18.2, +15.3)
=========================== ====== ======================= ======================= ======================= =======================

All figures are in ps. The region counts are the base's; the revision's
placement differs by up to 123 flops a region. No unit and no region is
early or late as a whole. The revision's late sinks are the branches below
``clkbuf_leaf_3_core_clk`` (``u_out`` and ``u_split`` in the east), and its
early ones the branches below the two nodes that lost their bank gates
(bank read registers in the south centre and west). The tag macros come
40 to 70 ps early at SS in both layouts, and the base's data macros 19 to
32 ps early. These pins are not counted in the skew, but their hold paths
are padded.

The revision's latency by third-level node is given in the table below
(SS, sign-off's inputs).

=============================== ======== ====== ============= ==================
Node                            Size     Flops  Node delay    Flops' latency
=============================== ======== ====== ============= ==================
``clkbuf_leaf_3_core_clk``      BUFx4    1,880  75.0 ps       +32.0 (+12.8, +46.5)
``clkbuf_3_0__f_core_clk``      BUFx12   1,322  52.6 ps       +2.7 (-11.5, +9.0)
``clkbuf_3_5__f_core_clk``      BUFx12   1,553  49.4 ps       +0.6 (-12.6, +4.3)
``clkbuf_3_4_0_core_clk``       BUFx12   1,629  46.3 ps       -0.8 (-12.6, +2.8)
``clkbuf_3_3__f_core_clk``      BUFx8    160    39.9 ps       -23.7 (-29.4, -18.5)
``clkbuf_3_2__f_core_clk``      BUFx6f   424    32.0 ps       -28.0 (-36.9, -19.4)
``clkbuf_3_1__f_core_clk``      BUFx12   359    41.0 ps       -31.7 (-41.1, -23.8)
=============================== ======== ====== ============= ==================

4. Stages along the earliest and latest paths
=============================================

The stages from ``core_clk`` to the revision's latest flop,
``u_out.g_entry[4].entry_row[47]`` at +46.5 ps, are given in the table
below (SS, sign-off's inputs, midway arrivals). Wire is the delay from the
driver's output to the cell's input, and cell the delay through the cell.

=================================== ======== ====== ======= ======= =========
Stage                               Size     Loads  Wire    Cell    Arrival
=================================== ======== ====== ======= ======= =========
``clkbuf_0_core_clk``               BUFx12   3      29.7    58.6    88.3
``clkbuf_2_2__f_core_clk``          BUFx8    4      10.2    54.5    153.0
``clkbuf_leaf_3_core_clk``          BUFx4    4      2.3     75.0    230.3
output entry 4 gate                 ICGx1    1      1.3     38.7    270.3
``clkbuf_0_u_out__02350_``          BUFx12   5      0.1     45.3    315.8
``clkbuf_2_1__f_u_out__02350_``     BUFx4    3      3.4     60.8    380.0
``clkbuf_leaf_6_u_out__02350_``     BUFx12   6      1.7     49.2    430.8
flop clock pin                      SDFHx1   -      2.6     -       433.4
=================================== ======== ====== ======= ======= =========

The stages to the revision's earliest flop, ``spare_island22_flop1`` at
-41.1 ps, are given in the table below in the same way.

=================================== ======== ====== ======= ======= =========
Stage                               Size     Loads  Wire    Cell    Arrival
=================================== ======== ====== ======= ======= =========
``clkbuf_0_core_clk``               BUFx12   3      29.7    58.6    88.3
``clkbuf_2_0_0_core_clk``           BUFx12   4      8.9     53.0    150.1
``clkbuf_3_1__f_core_clk``          BUFx12   1      6.3     41.0    197.4
``clkbuf_leaf_6_core_clk``          BUFx6f   3      1.4     35.6    234.3
``clkbuf_5_3__f_core_clk``          BUFx8    6      2.2     60.7    297.3
``clkbuf_leaf_45_core_clk``         BUFx6f   4      7.1     40.9    345.3
flop clock pin                      SDFHx1   -      0.5     -       345.8
=================================== ======== ====== ======= ======= =========

All figures are in ps. The two paths carry 51.3 and 56.1 ps of wire, and
382.1 and 289.8 ps of cells. The difference of 87.6 ps lies in the cells:
the loaded BUFx4 node (75.0 ps against 41.0 ps), the extra gate stage of
the gated branch, and a BUFx4 inside the gated subtree. At FF the same two
flops lie 35.1 ps apart (218.7 and 183.6 ps), the BUFx4 node taking
33.2 ps. The base's extremes are a bank read register (-25.6 ps, 48.3 ps of
wire, 320.9 ps of cells) and an issue register (+21.6 ps, 56.9 ps of wire,
359.5 ps of cells), with the same pattern on a smaller scale.

5. Estimated and extracted wires
================================

The tree stage's estimate and sign-off's extraction are compared in the
table below (SS, per stage of the tree unless stated).

======================================= ================= ================= ================= =================
Figure                                  base, estimate    base, extracted   rfe-lp, estimate  rfe-lp, extracted
======================================= ================= ================= ================= =================
wire delay into a tree cell, mean       3.6 ps            3.6 ps            3.4 ps            3.4 ps
change of that wire delay, range        -                 -6.4 to +5.6 ps   -                 -5.8 to +2.3 ps
cell delay of a tree cell, mean         47.4 ps           45.7 ps           48.1 ps           46.5 ps
wire delay at a flop, mean and most     0.7, 5.2 ps       0.9, 3.4 ps       0.8, 4.7 ps       1.0, 3.6 ps
flops' mean insertion                   421.3 ps          394.8 ps          411.0 ps          386.9 ps
flops' shift, extracted less estimate   -                 -36.4 to -13.7 ps -                 -39.0 to -10.5 ps
skew                                    48.9 ps           47.2 ps           93.3 ps           87.6 ps
clock wire length                       26,443 um         27,512 um         25,345 um         26,806 um
======================================= ================= ================= ================= =================

The estimated lengths are the builder's, before the join. The routed clock
wire lies on M2 to M7 (base 4.0, 8.0, 5.6, 3.4, 4.1 and 2.4 mm, revision
3.8, 7.7, 5.8, 3.3, 3.9 and 2.4 mm), the trunks on M4 to M7 and the nets
at the flops mostly on M2 and M3. The stage's ``set_wire_rc -clock -layer
M5`` does not reach the trunks, which the estimate prices by the layers
that they will be routed on, and the estimate agrees with extraction well
enough that no wire setting is needed. The longest clock wires are those
from the taps to the macro buffers and gates (8 to 39 ps at SS), which run
to the macros' pin channels.

6. Change for the next tree
===========================

The cause calls for the builder to see the macro clock loads, rather than
for another buffer list, wire layer or clustering. The tree stage should
place each data macro's BUFx12 and each tag and bank gate beside its macro
pins before the tree is built, and leave their clock inputs on
``core_clk``, so that the builder takes them as sinks with their own delay
behind them. It should then drop the joins after the build, the bank gates'
tap choice (``scripts/data_gate_taps.tcl``) and the in-place swap
(``trunk_buffer`` empty in ``flow/rfe_lp.tcl``), and keep the evening-out as
the last step that changes the tree. The builder's call stays as it is, with
the gates' balancing asked for by name so that the flow reads the same with
the open tool:

::

   clock_tree_synthesis \
     -root_buf BUFx12_ASAP7_75t_R \
     -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
     -balance_levels \
     -max_skew 30 \
     -no_inverters
   repair_clock_tree -no_timing

``-no_insertion_delay`` must not be given, since it would drop the delay
behind the macro buffers and gates from the balance. The trial below ran
the present call, since this builder balances through gates without
``-balance_levels``.

The sizes stay those of today: a BUFx12 2 um out from each data macro's
edge beside its pin, each tag gate an ICGx4 beside its macro's pins, and
each bank gate an ICGx4 midway between the clock pins of its two macros.

The change was tried in the scratch replay on the r22 placements, up to
and including the evening-out, without the swap. The results are given against the present
tree stage in the table below (estimates, SS unless stated, estimated
wires, before the repair, routing and extraction).

======================================= ================ ================ ================ ================
Figure                                  base, now        base, changed    rfe-lp, now      rfe-lp, changed
======================================= ================ ================ ================ ================
builder's own estimate                  13.3 ps          21.6 ps          12.6 ps          14.2 ps
flops' skew                             48.9 ps          20.6 ps          93.3 ps          13.5 ps
flops' skew, FF                         36.2 ps          18.7 ps          39.0 ps          18.1 ps
port registers from the mean            -18.0 to +19.7   -4.4 to +7.6     -39.7 to +50.2   -2.4 to +7.7
data macro pins from the mean           -29.7 to -16.2   -6.2 to +12.8    -10.2 to -2.2    +0.6 to +12.0
tag macro pins from the mean            -76.6 to -37.1   -10.6 to -6.7    -76.8 to -68.2   -2.2 to +5.6
flops' mean insertion                   421.3 ps         442.0 ps         411.0 ps         378.7 ps
======================================= ================ ================ ================ ================

Extraction moved every flop of the present trees 10 to 39 ps earlier and
the skew by less than 6 ps, so the changed trees should sign off at about
20 ps (base) and 15 ps (revision) of skew at SS, with the port registers
well inside the 47.15 ps bar. The base's insertion would rise by about
20 ps, which the views and the integration notes must then give. The
macros no longer arrive 20 to 70 ps early, and fewer hold pads are
expected at their inputs. A second trial was dropped: choosing the bank gates' taps
before the evening-out, without the swap, left the BUFx4 nodes that carry
the tag gates 52 to 57 ps late, and a skew of 97.5 ps.

7. Not run or not checked
=========================

- The changed tree was taken only through the evening-out, on estimated
  wires. Its repair, routing, extraction, sign-off and hold pad count were
  not run, so its figures in section 6 are estimates.
- The trees after the build were read with the timer on the stage's own
  estimate. The builder's own latency per sink is not written out, so its
  estimate is compared through its summary figures alone.
- Shift mode was not read for the clock tree, which is the same in both
  modes.
- The released layouts and flow are unchanged, and the compact
  derivative's tree is not built here.
