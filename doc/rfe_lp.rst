.. rfe_lp.rst : the low-power revision rfe-lp

17. Low-power revision rfe-lp (release 1.3)
===========================================

The revision ``rfe-lp`` is the next base revision of the same block, with
the clocks of the 16 data macros gated by bank. Everything at the ports is
the base's: RTL interface, bench, macros and their places, outline, pins,
M7 reservation, supply pins, scan chains, modes, clock name, reset and port
budgets, at 943 ps in ``func``. It is pin-compatible with the base, and its
timing views and clock insertion are its own.

The gates are selected by the define ``RFE_LP``, which only the revision's
design description (``designs/rfe_lp.json``) and its synthesis set. Without
it the RTL gives the base's netlist, so the released configurations keep
their files. The revision has its own synthesis, floorplan, placement, tree
and routes in ``build/rfe-lp/``, made by the base's stage scripts with the
revision's constraints, its settings (``flow/rfe_lp.tcl``) and the base's
pins, given to them by ``lp/rfe_lp.mk``. Its sign-off configuration is
``signoff/rfe_lp.toml``.

17.1 Power
----------

In the base's workload at TT (run r08, 149.2 mW) each data macro's view
draws 2.99 mW, 47.8 mW over the 16 macros, and nearly all of it is clock:
the views charge 1.345 pJ on each edge of ``clk``, enabled or not. The
fixed analysis power of the macros (72 mW) and the gated tag macros
(13.3 mW) do not change. The goal is at most 125 mW in the workload at TT.

17.2 Gates
----------

Each data bank has one ``rfe_icg`` (``u_icg_mem``) that clocks both of its
macros. Its enable is a superset of the bank's ``ce`` at the coming edge,
made from registers (section 6): the bank's ``claim``, the queue head when
it waits on no fill, and the stage C lookup when the queue is empty, the
last two only for a second slot or with a free credit. ``ce``, ``we`` and the address stay
on the macro pins. The assertions ``gate_open_on_ce`` and ``a_read_may``
hold ``ce`` inside the enable at every edge, ``a_wait_no_go`` holds a
waiting head from issuing, and ``read_after_edge`` holds the read register's
capture to the cycle after a read through an open gate. Each of the three
enable terms, dropped from a copy of the RTL, fails the bench on these
assertions, and so does a copy whose issue reads a claimed bank (``make
rfe-lp-gate-mutants``).

The edge count (``make rfe-lp-edges``) runs the bench's workload with a
counter bound into each bank and compares the macros' clock edges with the
edges at which ``ce`` is high, the least that any gating of a bank gives.

17.3 Constraints
----------------

``constraints/rfe_lp_func.sdc`` and ``constraints/rfe_lp_shift.sdc`` read
the base's constraints of each mode and lower every port's minimum delay
from 0 to -10 ps, so that each port path keeps 10 ps of hold at every corner
in both modes for a top that times the block flat.

17.4 Layout
-----------

The floorplan copies every signal pin from the base's final DEF, as for the
grade (section 16.3). Each bank gate stands in its bank's pin channel,
midway between the clock pins of its two macros. The gate adds an ICG stage
to the macros' clock branch that the flops' branches do not have, and its
delay scales differently from a buffer's between SS and FF. After the tree
is built and timed, each gate therefore takes the tap, among the branches
up to five levels above its three nearest leaves, and the size (ICGx2 to
ICGx5) that put its macro pins closest to the flops' mean at SS and FF
(``scripts/data_gate_taps.tcl``). Taps more than three levels above the
leaves were tried and dropped: a gate's wire on a trunk net moved the
flops' mean by 13 to 25 ps (run r20). The repair after the tree keeps
10 ps of setup in hand, and the inner tree nodes that the builder made
BUFx4 are swapped in place for BUFx12, since one of them, driving 14
branches, put 129 port registers more than 47.15 ps after the mean at SS
(run r20). The route and finish stages read the constraints again on
extracted wires before the last repair, as the grade's do.

17.5 Results
------------

The revision's figures at sign-off are given beside the base's in the table
below (run r30, the layouts of the mended tracker; the revision's first
sign-off, run r21, had given +60.3 ps and 109.1 mW).

=================================== ================== ==================
Figure                              rfe (r30)          rfe-lp (r30)
=================================== ================== ==================
setup slack, func, SS               +36.6 ps           +36.0 ps
hold slack, func and shift, FF      +3.4 ps            +2.8 ps, beyond
                                                       10 ps at the ports
port skew, largest                  34.0 ps            21.2 ps
power, workload, TT                 149.2 mW           109.4 mW
data macros, workload, TT           47.9 mW            8.0 mW
static drop, TT                     1.17%              0.97%
placed cells                        57,331             57,390
=================================== ================== ==================

After the tree of run r21 the bank gates' macro pins lay within 7.5 ps of the flops'
mean at SS and within 4.9 ps at FF, and the worst paths into banks 4 and 5
kept +39.4 ps and +43.1 ps at SS and +47.1 ps and +53.7 ps of hold at FF
(estimated wires). After routing they lie 13.4 ps before to 2.2 ps after
the mean at SS, and 10.3 ps before to 6.0 ps after it at FF.
