==========================================================================
Run r28: the compact derivative's second attempt, M7 straps over the tags
==========================================================================

.. r28_compact_attempt2.rst : rfe-compact attempt 2, floorplan trials, whole sign-off with --record, checks, views

Run r27 left one miss, the static drop on VDD at tag macros 1 and 5
(11.62%, 81.4 mV), because both M7 VDD straps over that tag column lay at
its edges and the column got no M6 to M7 VDD via. This run moved the
derivative's grid against its tags, rebuilt the derivative's layout with 8
threads in the working build folder, and judged it by a whole sign-off
with ``--record`` (``make rfe-compact-whole JUDGE=1 SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14``) on 2026-12-23 from 04:35 to 05:09 UTC, alone on the
machine but for the own checks (1 thread) and the views (1 thread).

.. image:: images/r28_compact_final.png
   :width: 420
   :alt: Final layout of rfe-compact, run r28

1. Floorplan trials
===================

The M7 straps stand every 5.76 um (90 M7 tracks), a VDD and a VSS strap
on the two free tracks between reserved ones, and each tag column is
6.08 um wide. Where the straps cross a column depends on the outline: in
the base each column's first VDD strap lies 1.76 to 3.84 um inside its
west edge, in r27's derivative 4.48, 5.36, 5.68 and 0.80 um, and the
strap at 5.68 um of the 6.08 um column of tags 1 and 5 took no via.

The floorplan now counts the M6 to M7 vias of each supply over every tag
macro after the grid is built, reports them, and stops if a macro has none
of either supply. With r27's settings it stopped::

   u_tag.g_mem\[1\].u_tagmem.u_macro            VDD   0  VSS  10
   u_tag.g_mem\[5\].u_tagmem.u_macro            VDD   0  VSS  10
   Error: floorplan.tcl, 489 floorplan: tag macros without an M6 to M7 via of VDD or VSS: ...

Two placements of tags against straps were tried.

================================== ========================================= ==========
Trial                              Result                                    Kept
================================== ========================================= ==========
tag cluster 3.036 um west of the   10 VDD and 10 VSS vias over every tag;    no
east edge, the base's strap phase  the grid added an M7 pair (VDD at
                                   215.568 um, VSS at 215.632 um, y 164.9
                                   to 203.0 um) over the 2 um channel east
                                   of the cluster, on reserved tracks: the
                                   route stage's M7 check failed on 16 of
                                   5,760 supply shapes; the north window
                                   fell from 23.2 to 20.16 um
M7 straps 48 tracks (3.072 um)     10 VDD and 10 VSS vias over every tag;    yes
east, tags flush with the east     first VDD strap 1.80, 2.68, 3.00 and
edge as in r27                     3.88 um inside each column; 37 strap
                                   pairs, all on the 5.76 um pattern; every
                                   stage clean, 0 M7 supply shapes on
                                   reserved tracks
================================== ========================================= ==========

The first trial's tree stage also stopped once before its route stage: the
placement's timing repair had put a CKINVDCx20 into chain 5's way from its
last flop to the next scan input, and the chain reorder followed only
cells named BUF, HB and INV, so it lost the chain after 311 flops
(``scan_out[5] is not driven through buffers from the chain's last
flop``). The reorder now follows CKINV cells too, as the scan check of
the layout checks already did. A layout that built before has no such
cell on these ways, or its reorder would have stopped in the same way;
the release run r29 compares every released file's sum.

The kept setting is ``m7_strap_shift 48`` in the derivative's settings
(0 in every other configuration). The base's floorplan database and DEF
rebuilt byte for byte with the new floorplan script (2 threads, compared
with the working folder's, which r17's rebuilds left). The derivative's
stages from floorplan to finish took 7 min 50 s with 8 threads. In this
working folder the base's stage files were held as they were (make's
``-o`` for each of them), since neither commit changes them; the release
run builds them afresh.

2. Sign-off
===========

Sign-off gave SIGNOFF PASS, 29 checks, in 32 min 51 s with 14 threads; the
record check wrote the derivative's 16 figures to ``runs/signoff.csv``
in place of r27's. The lines that decide are listed below.

::

   PASS  slack        36 of 36 items passed, 793 s
   PASS  power        3 of 3 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1428 s
           drop/VDD: 1.1763 % (at most 3), 8.23 mV at g_bank[7].u_dbank.u_mem.u_high
           drop/VSS: 1.1931 % (at most 3), 8.35 mV at g_bank[0].u_dbank.u_mem.u_high
   PASS  lvs          7 of 7 items passed, 748 s
   PASS  clocks       10 of 10 items passed
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfe-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are given beside the base's and r27's in the table below
(base: run r12; insertion at FF the base's finish stage, run r08).

=================================== ============== ================ ================
Figure                              base (r12)     r27              r28
=================================== ============== ================ ================
setup slack, func, SS               +31.9 ps       +45.5 ps         +35.8 ps
setup slack, shift, SS              +6.09 ns       +5.02 ns         +6.24 ns
hold slack, func and shift, FF      +4.4 ps        +3.5 ps          +2.6 ps
hold slack, func and shift, SS      +27.4, +15.7   +22.4, +22.4 ps  +28.3, +28.3 ps
                                    ps
hold margin at the ports, FF        none           10 ps            10 ps
power, workload, TT                 149.2 mW       149.7 mW         149.9 mW
of it in the macros                 133.2 mW       133.2 mW         133.2 mW
static drop, VDD                    1.18%          11.62%, fail     1.18% (8.2 mV)
static drop, VSS                    1.17%          1.24%            1.19% (8.4 mV)
clock insertion, SS, TT, FF         394.8 ps at SS 341.3, 248.8,    365.8, 265.2,
                                                   195.8 ps         207.6 ps
clock skew, SS                      47.2 ps        32.9 ps          23.2 ps
port skew                           25.6 ps        16.6 ps          12.3 ps
placed cells                        56,297         56,402           56,243
cell area                           9,104.4 um2    9,129.2 um2      9,151.4 um2
utilisation                         48.0%          56.4%            56.5%
SLVT, LVT share                     0%, 19.6%      0%, 15.3%        0%, 12.1%
wire length                         595,408 um     608,312 um       615,474 um
router violations                   0              0                0
DRC stock markers                   65,267         57,060           58,686
coverage, lines and branches        100%, 99.3%    100%, 99.3%      100%, 99.3%
mutants, all and control            100%, 95%      100%, 95%        100%, 95%
bench figures                       23, 46, 12     23, 46, 12       23, 46, 12
=================================== ============== ================ ================

The drop at the tags is gone: the worst VDD point is now a data macro of
bank 7, as in the base. The tree has the same settings as r27's, but the
placement changed with the grid, and the insertion at SS rose from 341.3
to 365.8 ps, still under the base's 394.8 ps; its cause was not analysed
in this run. The port skew figure is sign-off's largest over modes and
corners (7.2 ps in ``func`` at SS).

3. Worst paths
==============

The worst paths of sign-off's reports are given below (ps), split as in
run r26: the launch is the clock latency at the start's clock pin, pads
are the delays through cells that hold repair named ``hold``, and capture
is the early latency at the end's clock pin for setup and the late one for
hold. The base's are those of run r26's table.

================================================================================= ====== ====== =========== ===== ======= =======
Path                                                                              Slack  Launch Cells, wire Pads  Arrival Capture
================================================================================= ====== ====== =========== ===== ======= =======
setup, func, SS: ``u_split.stage2_comp`` to ``u_split.map_wdata[52]``             +35.8  395.4  810.3       0     1,205.7 341.1
setup, func, SS: ``u_cmd.e1_q[176]`` to ``u_cmd.fp[50]``                          +36.6  392.7  849.8       0     1,242.5 335.8
setup, func, SS: ``u_split.stage2_comp`` to ``u_split.map_wdata[68]``             +37.4  395.4  803.0       0     1,198.4 339.9
base: ``u_split.stage2_comp`` to ``u_split.map_wdata[44]``                        +31.9  424.2  811.5       0     1,235.7 372.7
hold, func and shift, FF: ``u_split.lk[12]`` to tag macro 5 (``raddr_in[1]``)     +2.6   192.4  87.7        0     280.1   234.6
hold, func, SS: ``u_xbar.lane8[70]`` to ``u_xbar.g_map[3].entry_lane[53]`` (SI)   +28.3  338.9  91.8        0     430.7   400.5
base, func, FF: ``u_tag.c_lk[4]`` to tag macro 4 (``wdata_in[30]``)               +4.4   196.4  71.7        0     268.1   214.1
================================================================================= ====== ====== =========== ===== ======= =======

The worst setup paths are the splitter's lane map and the front end's
pipeline, with the same cell depth as the base's and 29 to 32 ps less
launch latency. The worst hold path at FF, in both modes, runs into a tag
macro's read address, as the base's runs into a tag macro's write data:
the macros' 50 ps hold time against their gated clock, which arrives
42.2 ps after the start's. The capture side includes the tag's read clock
gate and its buffer; the path has no pad.

4. Own checks and views
=======================

The own checks of ``rfe-compact-checks`` passed (``make
rfe-compact-checks JUDGE=1 THREADS=1``, 04:36 to 04:49)::

   check_outline: PASS die 219.240 x 205.200 um, 44988.0 um2
   check_outline: PASS utilisation 56.50% (24271 of 42956 um2)
   check_vt: PASS SLVT 0 of 56243 cells, 0.00% (LVT 6785, 12.06%)
   check_pins: PASS ports by edge: north 132 east 338 west 217 south 17
   check_m7: PASS 0 of 5728 M7 supply shapes on reserved tracks
   6 passed, 0 failed
   chains hold 11426 flops, all 11426 scan flops of the netlist
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   Verdict: EQUIVALENT (exit 0)             (final netlist against the RTL)

``make views-rfe-compact`` (1 thread, 2 min 27 s) wrote the derivative's
views, and its LEF's size and 704 signal pins equal its final DEF's
(``lef pins: ... matches ... (704 pins)``).

5. Not run
==========

No quick sign-off preceded the whole one. The released configurations
were not rebuilt in this run; release run r29 rebuilds all seven from a
fresh clone and compares their files with r17's, r21's and this run's
sums. The derivative's files of this run (working folder, 8 threads) had
these sums: route.odb ``3e33f785…``, finish.odb ``3aa78898…``, final DEF
``18d566fe…``, final netlist ``e5b8ac7e…``, GDS ``fec35ee2…``.
