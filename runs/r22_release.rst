==========================================================
Run r22: release run of release 1.3 from a clean checkout
==========================================================

.. r22_release.rst : all six configurations rebuilt, file sums, the revision's release sign-off

A fresh clone of commit 74bdf81, with an empty ``build/`` and the limits'
folder beside it, ran from 19:01 UTC on 2026-12-22, in this order:

1. ``make finish eco1 eco2 eco1-metal rfe-1200 rfe-lp THREADS=8``: all six
   configurations from synthesis to GDS, 19:01 to 19:39 (38 minutes,
   exit 0);
2. ``sha256sum -c runs/r17_release.sha256`` on the results (exit 0);
3. ``make views THREADS=4`` beside the next step (6.6 minutes, exit 0);
4. ``make rfe-lp-signoff THREADS=8 SIGNOFF_THREADS=12``: the revision's
   whole sign-off with the release bars and its own checks, 19:39 to
   20:27 (exit 2, see section 3);
5. ``make signoff THREADS=8 SIGNOFF_THREADS=12``: the six whole sign-offs
   one at a time, from 20:27.

Step 5 runs the sign-offs of the five released configurations, about half
an hour each on this machine, and had not ended when this record was
written; its state at the end of the session is given in the issue's
closing note.

1. File sums
============

Every file of ``runs/r17_release.sha256`` was rebuilt byte for byte: the
synthesised netlists of the base and the grade, and the routed and
finished databases, final DEFs and final netlists of ``rfe``, ``rfe-eco1``,
``rfe-eco2``, ``rfe-eco1-metal`` and ``rfe-1200`` (19 files, all ``OK``).
The released configurations are thus the files that run r17 signed off,
and the ECO rules' fix of commit e5c6986 and the revision's changes to the
shared scripts left them unchanged.

The revision's files equal those of run r21 byte for byte, so that r21's
sign-off with ``--record`` judged this layout:

::

   73c591f279d771bc45e248d74d2b3c5043fd4083d1378e20b0b0c67888e77276  build/rfe-lp/syn/rfe.v
   b1ca1211e9720421a8fa4a9a368fd09a4eddcd5338080d9fb5eeaa20fc460246  build/rfe-lp/layout/route.odb
   4acdbac4d7e592507ea52b2e46bdbaacaed18b549354c3bc500f6aa4bcf47965  build/rfe-lp/layout/finish.odb
   a65f2b9d04b182166ab2d3824f288c709cb39f760db401cc09c155f5802fea95  build/rfe-lp/layout/final.def
   c4aac1642dc7957fbd87152f97ab79c03767d26f323058fb1c3fa05e4a3c9fd5  build/rfe-lp/layout/final.v

2. The revision's sign-off
==========================

The whole sign-off of ``rfe-lp`` with ``--release`` passed, the record
check against r21's row among its checks:

::

   PASS  slack        36 of 36 items passed, 1105 s
   PASS  power        3 of 3 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  clocks       10 of 10 items passed, 2227 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rfe-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Own checks of the revision
=============================

In the same make, on the final layout:

::

   check_vt: PASS SLVT 0 of 57487 cells, 0.00% (LVT 9675, 16.83%)
   check_m7: PASS 0 signal shapes on reserved M7 tracks
   6 passed, 0 failed
   chains hold 11426 flops, all 11426 scan flops of the netlist
   xcheck: 429 cycles, 95 rows and 3 acknowledgements after the second reset
   all       202216     25158     25154      12.4      12.4      1.00
   macro clock edges, 16 macros: free 404432, gated 50316, ideal 50308

The proof of the final netlist failed, and with it the make (exit 2): the
netlist check ignored the reference sources that the revision's rule gave
it, so the gated netlist was compared with the base's RTL (``Found
difference for PO: g_bank[1].u_dbank.u_mem.u_low.clk``; the eight bank
gates without a partner). Commit f816161 passes the sources on and reads
the reference from copies of the RTL that each begin with the define. The
same final netlist (the files of section 1, taken from r21's folder) then
gave EQUIVALENT, exit 0 (``make rfe-lp-equiv`` on a folder holding those
files, 20:31 UTC). The failed run stands as the check's failure on a bad
input, the base's RTL as the reference.

4. Views
========

``make views`` wrote the twelve views of each of the six configurations
(72 files, build outputs, not committed) and ended with the comparison of
LEF pins:

::

   lef pins: build/views/rfe-1200/rfe.lef matches build/views/base/rfe.lef (706 pins)
   lef pins: build/views/rfe-lp/rfe.lef matches build/views/base/rfe.lef (706 pins)

5. Not run or not finished
==========================

- Step 5, ``make signoff`` over all six configurations, was still running
  at the time of this record. The sign-offs of the five released
  configurations in this run are therefore not recorded here; their files
  are run r17's byte for byte.
- The release run was made on commit 74bdf81, before the fix of the
  revision's proof (f816161) and the documents of the release.
