===================================================
Run r20: first attempt of the low-power revision
===================================================

.. r20_lp_attempt1.rst : rfe-lp tree, routes and whole sign-off, first attempt

The placement of run r19 was taken through the tree, routing and finish
stages with the flow of commit e7258bd, each stage run by the command line
of ``lp/rfe_lp.mk`` with 8 threads, and judged by a whole sign-off
(``signoff run signoff/rfe_lp.toml -j 7 -D revision=build/rfe-lp``) on
2026-12-22. The sign-off ran without ``--record``, so its ``record`` check
had no row to compare with.

1. Tree
=======

The bank gates took their taps and sizes from the timed tree
(``scripts/data_gate_taps.tcl``). Before that, three trial trees of the
same placement were made while the script was written: with taps up to six
levels above the leaves, a gate's wire on a trunk net moved the flops' mean
by 13 to 25 ps, and the gates ended 9 to 25 ps from the mean at SS. The
kept script takes taps up to three levels above the four nearest leaves and
tries each gate's best choices one at a time. The latency at the gate
outputs and macro pins after the tree is given below (``cts.rpt``, estimated
wires).

::

   flops' mean func_ss 409.4 ps, func_ff 211.0 ps
   gate    size     tap                      gate output SS  macro pins SS    gate output FF  macro pins FF
   bank 0  ICGx3    clknet_3_0__f_core_clk   412.6           417.8 (+8.4)     207.7           212.9 (+1.9)
   bank 1  ICGx3    clknet_3_0__f_core_clk   412.6           417.8 (+8.4)     207.7           212.9 (+1.9)
   bank 2  ICGx5    clknet_3_4_0_core_clk    419.1           424.3 (+14.9)    212.6           217.7 (+6.7)
   bank 3  ICGx5    clknet_3_4_0_core_clk    416.8           422.0 (+12.6)    210.2           215.3 (+4.3)
   bank 4  ICGx3    clknet_3_0__f_core_clk   408.2           413.5 (+4.1)     203.0           208.3 (-2.7)
   bank 5  ICGx4    clknet_3_1__f_core_clk   404.1           409.4 (-0.0)     206.0           211.3 (+0.3)
   bank 6  ICGx4    clknet_3_1__f_core_clk   401.8           407.1 (-2.3)     203.8           209.0 (-2.0)
   bank 7  ICGx4    clknet_leaf_7_core_clk   394.1           399.4 (-10.0)    204.6           209.9 (-1.1)

Banks 4 and 5, which carry the worst macro paths, came within 5 ps of the
mean at both corners; banks 2, 3 and 7 did not at SS. The worst slack into
each bank's macros after the tree's repair was +13.5 ps (bank 4) and
+14.6 ps (bank 5) at SS, against the plan's +10 ps, with hold at FF of
+40.8 ps and +53.4 ps, pads counted. The repair after the tree kept 10 ps of
setup in hand for the revision, and added 1,490 hold cells (base r12:
1,013), the shift ports' 10 ps of margin among them.

2. Sign-off
===========

Sign-off failed on two checks, ``clocks`` and ``record``; the other 28 ran
and passed. The figures are compared with the base's in the table below.

=================================== ======================= =======================
Figure                              base (r12)              rfe-lp (r20)
=================================== ======================= =======================
setup slack, func, SS               +31.9 ps                +28.4 ps
hold slack, func, FF                +4.4 ps                 +3.5 ps, beyond 10 ps
                                                            at the ports
hold slack, shift, FF               +4.4 ps                 +3.5 ps, beyond 10 ps
                                                            at the ports
power, workload, TT                 149.2 mW                109.1 mW
data macros' power, TT              47.8 mW                 7.9 mW
static drop, TT                     1.18%                   0.98% (6.9 mV)
clock insertion, SS                 394.8 ps                386.5 ps
clock skew, SS                      47.2 ps                 93.0 ps
port skew, SS                       25.6 ps                 52.8 ps (limit 47.15)
placed cells, synthesised cells     56,297; 47,995          58,421; 47,989
utilisation                         48.0%                   48.4%
LVT share, SLVT share               19.6%, 0%               15.9%, 0%
router violations, DRC, LVS         0, pass, pass           0, pass, pass
bench cycles                        23, 46, 12              23, 46, 12
=================================== ======================= =======================

The power goal of 125 mW was met with 16 mW in hand. The data macros drew
7.9 mW against the base's 47.8 mW, in line with the edge count of run r18,
and the eight bank gates 0.13 mW with the other 59 gates.

The ``clocks`` check failed on the port registers at SS:

::

   fail port_skew/func/SS/core_clk: 0.052847 ns (at most 0.04715),
        u_mtrk.miss_data[8]$_DFFE_PP_/CLK at 0.4394, mean 0.3865; 129 of 637 port registers over

The same registers kept 32.5 ps at TT and 23.7 ps at FF. The late port
registers are those of the command input and the miss link in the
north-east. Their branch runs through ``clkbuf_3_5__f_core_clk``, a BUFx4
that the tree builder put on a level-3 node with 14 branches, and that
stage alone took 82 ps at SS (``cts.odb``, estimated wires). The clock
skew of 93 ps at SS against the base's 47 ps has the same cause; the
tree builder's own estimate was 12.6 ps, as for the base.

3. Own checks
=============

On the final layout, the layout checks passed (6 of 6: outline, SLVT
share 0%, pins, macros, scan and the M7 reservation), the chain flush
passed on all 11,426 scan flops, and the four-state reset check with
``RFE_LP`` passed (429 cycles, 95 rows). The proof of the final netlist and
the edge count were not run on this layout; the edge count of the RTL is
run r18's.

4. Not checked
==============

The layout picture was not kept, since the attempt failed.
