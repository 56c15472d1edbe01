======================================================
Run r18: edge count of the data bank gates, rfe-lp
======================================================

.. r18_lp_edges.rst : data macro clock edges in the workload, three enables

The low-power revision gates each data bank's two macros with one clock
gate. Before any layout, its enable was judged by the edges that the macros
see in the bench's workload run at 943 ps (``make rfe-lp-edges``): a counter
bound into every bank (``tb/unit/rfe_lp_edges.sv``) counts the edges of
``core_clk``, the edges of the gated macro clock and the edges at which the
bank's ``ce`` is high, which is the least that any gating gives. Every edge
of the run is counted, reset included, as the power analysis sees them. The
runs were made on 2026-12-22 in ``build/rfe-lp/edges``.

1. Enables
==========

Four enables were counted, each a superset of ``ce`` by construction and
each passing the 12 bench runs with the gate's assertions. The result for
all eight banks together is given in the table below (25,277 clock edges a
bank).

========================================== ============ ========= ==========
Enable                                     gated edges  share     gated / ce
========================================== ============ ========= ==========
claim, queue head, stage C (plan's list)   50,418       24.9%     2.00
as above, queue head only when it waits    32,635       16.1%     1.30
on nothing or a bank is claimed
claim, queue head when it waits on         25,842       12.8%     1.03
nothing, stage C
as above, head and stage C only as a       25,158       12.4%     1.00
second slot or with a free credit (kept)
``ce`` itself (ideal)                      25,154       12.4%     1.00
========================================== ============ ========= ==========

The plan's enable kept a bank open on twice its ``ce`` edges. A test with
the head's combinational ready bit (not usable, since it ends the issue
loop) gave 26,414 edges, so nearly all of the excess came from a queue head
that waits on a fill. Such a head cannot issue until its wait ends, and the
wait ends only with the fill's last beat, which is written under a claim.
The second enable therefore counted a waiting head only in a cycle with a
claim on any bank.

The gate mutant test (``scripts/lp_gate_mutants.sh``) then dropped that
claim term, and all 12 bench runs still passed. The cause is that the last
beat's claim is on the head's own bank, since a tile's lines live in the
bank of the tile, and issue never reads a claimed bank. A waiting head thus
never issues in the cycle that ends its wait. The term was removed, which
took the enable from 1.30 to 1.03 times the ideal, and the property that
makes it safe is held by the assertion ``a_wait_no_go`` on every run. A copy
of the RTL whose issue may read a claimed bank fails all 12 runs on that
assertion.

The independent reading of the change (review table, LR-2) found that the
credit check had been left out although ``credits`` is a register. With the
head and stage C terms limited to a second slot or a free credit, the
enable gave 25,158 edges, four more than the ideal, and it was kept.

2. Kept enable
==============

The kept enable is given per bank in the table below (``edges.rpt``). The
counter also counts every edge with ``ce`` high that the gated clock did not
pass, and there were none.

::

   bank       clock     gated        ce   gated %      ce %  gated/ce
   0          25277      3365      3364      13.3      13.3      1.00
   1          25277      3385      3384      13.4      13.4      1.00
   2          25277      2871      2871      11.4      11.4      1.00
   3          25277      2798      2798      11.1      11.1      1.00
   4          25277      3480      3480      13.8      13.8      1.00
   5          25277      3452      3451      13.7      13.7      1.00
   6          25277      2866      2865      11.3      11.3      1.00
   7          25277      2941      2941      11.6      11.6      1.00
   all       202216     25158     25154      12.4      12.4      1.00

   macro clock edges, 16 macros: free 404432, gated 50316, ideal 50308

The four edges above the ideal, one each in banks 0, 1, 5 and 6, were
not traced to their cycles.

The counter's own check was seen to fail on a bad input: the ``claim``
mutant below, run with ``+verilator+noassert`` so that it reaches its end
(``make rfe-lp-edges LP_EDGES_ARGS=+verilator+noassert`` on the mutant's
design description), stopped at the bench's error limit at cycle 109, and
``scripts/edge_count.py`` failed it with 4 to 8 missed edges in banks 1, 2,
5 and 6.

3. Gate mutants
===============

Each enable term was dropped in turn from a copy of the RTL, and the bench
was run on the copy (``make rfe-lp-gate-mutants``). The results are given in
the table below.

=============== ============================================ ===============
Mutant          Change                                       Runs failing
=============== ============================================ ===============
claim           gate enable without the bank's claim         12 of 12
queue_head      no queue head term                           12 of 12
stage_c         no stage C term                              8 of 12
go_claim        issue may read a claimed bank                12 of 12
=============== ============================================ ===============

The claim mutant fails on ``gate_open_on_ce``, the two issue terms on
``a_read_may`` and the last on ``a_wait_no_go``. In the first run of the
script, the expected assertion for the two issue terms was
``gate_open_on_ce``; ``a_read_may`` in issue stops the run first at the same
edge, so the script reported them as failing on another assertion, and the
expectation was corrected.

4. Not checked
==============

The count comes from one seed of the workload run, the run that sign-off's
power analysis uses. Power itself is sign-off's figure on the routed
layout (later runs).
