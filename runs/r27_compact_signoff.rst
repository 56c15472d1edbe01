==================================================================
Run r27: whole sign-off of the compact derivative, and its checks
==================================================================

.. r27_compact_signoff.rst : rfe-compact whole sign-off with --record, own checks, views, released files

The layout of run r26, rebuilt by make in the working build folder at
commit c5b5d79 with 8 threads and equal byte for byte to r26's (its
tree, finish database and final DEF), was judged by a whole sign-off with
``--record`` (``make rfe-compact-whole JUDGE=1 SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=6``) on 2026-12-23 from 02:52 to 03:50, beside the sign-off
of ``rfe-eco1`` that release run r24 needed again and then beside CI, and
by the project's own checks (``make rfe-compact-checks``). Its views were
written by ``make views-rfe-compact``.

1. Sign-off
===========


Sign-off gave SIGNOFF FAIL: 28 checks passed and the static drop failed.
The record check wrote the derivative's 16 figures to
``runs/signoff.csv``. The lines that decide are listed below.

::

   PASS  slack        36 of 36 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  power        3 of 3 items passed, 1554 s
   FAIL  ir           1 of 2 items passed, 1980 s
           fail drop/VDD: 11.622 % (at most 3), 81.4 mV at u_tag.g_mem[5].u_tagmem.u_macro (191.34, 177.984)
   PASS  clocks       10 of 10 items passed, 2020 s
   PASS  gatesim      24 of 24 items passed, 2110 s
   PASS  mutants      2 of 2 items passed, 2917 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rfe-compact (not signed off): 28 passed; failed: ir

The figures are given beside the base's in the table below (runs r12 and
r27).

=================================== ================== ==================
Figure                              base (r12)         rfe-compact
=================================== ================== ==================
setup slack, func, SS               +31.9 ps           +45.5 ps
setup slack, shift, SS              +6.09 ns           +5.02 ns
hold slack, func and shift, FF      +4.4 ps            +3.5 ps beyond the
                                                       10 ps port margin
hold slack, func, SS                +27.4 ps           +22.4 ps
power, workload, TT                 149.2 mW           149.7 mW
of it in the macros                 133.2 mW           133.2 mW
static drop, VDD                    1.18%              11.62% (81.4 mV), fail
static drop, VSS                    1.17%              1.24% (8.7 mV)
clock insertion, SS and FF          394.8, 206.0 ps    341.3, 195.8 ps
clock skew, SS                      47.2 ps            32.9 ps
port skew, SS                       25.6 ps            16.6 ps
DRC stock markers                   65,267             57,060
coverage, lines and branches        100%, 99.3%        100%, 99.3%
mutants, all and control            100%, 95%          100%, 95%
bench figures                       23, 46, 12         23, 46, 12
=================================== ================== ==================

The drop is local. Every standard cell and six of the eight tag macros
stay above 0.69 V on VDD (0.7 V), but tag macros 1 and 5, the east macro
of the cluster's west pair (x 188.30 to 194.38 um), sit at 0.619 and
0.627 V. Read from the final DEF, the tag grid gives each of the eight
macros ten M6 straps of each supply. Over the other six, an M7 VDD strap
of the core grid crosses inside the macro and takes ten vias from its M6
straps. Over tags 1 and 5 the M7 VDD straps lie at 188.224 to 188.256 um,
0.04 um outside the macro's west edge, and at 193.984 to 194.016 um, 0.36 um
inside its east edge, and pdngen placed no M6 to M7 via for VDD there; the
VSS straps 0.064 um to the east of each got their ten vias. The two macros
then draw their supply through the M5 and M4 straps of their neighbours,
81 mV down. The base's cluster, 37.26 um further east against the same
strap pitch of 5.76 um, did not meet this.

The fix is the cluster's place: moved east or west by a fraction of the
M7 pitch so that each of the four tag columns has a VDD and a VSS M7 strap
at least about 1 um inside both its edges, which the floorplan can check
before the grid is built. It was not made in this session; the miss stands
in ``tb/pending`` with its figure and cause, and the derivative is not
signed off.

2. Own checks and views
=======================

The own checks of ``rfe-compact-checks`` passed:

::

   6 passed, 0 failed                       (layout checks, OUTLINE=compact)
   chains hold 11426 flops, all 11426 scan flops of the netlist
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   Verdict: EQUIVALENT (exit 0)             (final netlist against the RTL)

The layout checks hold the die at 219.24 x 205.2 um (44,988.0 um2), the
utilisation at 56.45%, SLVT at 0 of 56,402 cells (LVT 15.33%), every port
on its edge, the bank pairs facing across their channels, all 11,426 scan
flops on the 8 chains and 0 signal shapes on the 1,142 reserved M7 tracks.
``make views`` wrote the derivative's GDS, DEF, netlist, LEF, Liberty and
SPEF at SS, TT and FF and its SDC by mode, and its LEF's size and 704
signal pins equal its final DEF's.

3. Released configurations at this commit
=========================================

The layout scripts that release 1.4 changed (floorplan, place, tree,
settings, spare cells) were run for every released configuration in the
same build folder, with 8 threads, and their files compared with the
sums of runs r17 and r21: the base's synthesised netlist and its routed
and finished databases, final DEF and netlist, the same files of both
ECOs, the metal-only revision and the grade, and the revision's five
files, all equal byte for byte (24 files). This rebuild ran in the working
folder, not a fresh clone; the release run of release 1.4 has not been
made.
